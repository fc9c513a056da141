--- a/model/kudu_model.py
+++ b/model/kudu_model.py
@@ -21,6 +21,14 @@
 COMMIT_REFERENCE = 1
 COMMIT_PARTIAL = 2
 
+ADDRESS_UNIQUE_COUNT = 0x10
+ADDRESS_REFERENCE_COUNT = 0x14
+ADDRESS_PARTIAL_COUNT = 0x18
+ADDRESS_VERIFY_FAIL_COUNT = 0x1C
+ADDRESS_CONTROL = 0x2C
+COUNTER_ADDRESSES = {ADDRESS_UNIQUE_COUNT: "unique", ADDRESS_REFERENCE_COUNT: "reference",
+                     ADDRESS_PARTIAL_COUNT: "partial", ADDRESS_VERIFY_FAIL_COUNT: "verify_fail"}
+
 
 # CRC-64/XZ and CRC-32C, reflected
 
@@ -153,12 +161,15 @@
         self.next_reference = (self.next_reference + 1) & REF_MASK
         return reference
 
-    def probe(self, fp):
-        """Returns (hit, reference). A miss inserts the entry with a new reference."""
+    def probe(self, fp, dedup_disable=False):
+        """Returns (hit, reference). A miss inserts the entry with a new reference.
+
+        With dedup_disable every probe is a miss, and a matching way stays unless it is the victim.
+        """
         ways = self.buckets[fp_bank(fp)][fp_bucket(fp)]
         tag = fp_tag(fp)
         for entry in ways:
-            if entry is not None and entry[0] == tag:
+            if entry is not None and entry[0] == tag and not dedup_disable:
                 return True, entry[1]
         victim = next((w for w in range(WAYS) if ways[w] is None), None)
         if victim is None:
@@ -201,6 +212,9 @@
     by the slot rule. Closed chunks are hashed and probed in close order by process(), which
     returns the egress chunks. verify() answers a verify chunk, and commits() drains the
     descriptors that are allowed to leave, one LBA at a time in sequence order.
+
+    CONTROL is kept on the ring side and copied to the engine by send_configuration(), which
+    a write does at once. A ring reset clears the ring side and leaves the engine's copy.
     """
 
     def __init__(self):
@@ -212,6 +226,26 @@
         self.waiting = {}
         self.descriptors = []
         self.counters = {"unique": 0, "reference": 0, "partial": 0, "verify_fail": 0}
+        self.control = 0
+        self.engine_control = 0
+
+    def write_register(self, address, value):
+        if address == ADDRESS_CONTROL:
+            self.control = value & 1
+            self.send_configuration()
+
+    def read_register(self, address):
+        if address == ADDRESS_CONTROL:
+            return self.control
+        if address in COUNTER_ADDRESSES:
+            return self.counters[COUNTER_ADDRESSES[address]] & 0xFFFFFFFF
+        return 0
+
+    def send_configuration(self):
+        self.engine_control = self.control
+
+    def ring_reset(self):
+        self.control = 0
 
     def write(self, sector_lba, stream, data):
         lba, sector = sector_lba >> 3, sector_lba & 7
@@ -253,7 +287,7 @@
                 chunk.reference = self.table.allocate()
             else:
                 chunk.fp = fingerprint(chunk.data())
-                hit, chunk.reference = self.table.probe(chunk.fp)
+                hit, chunk.reference = self.table.probe(chunk.fp, bool(self.engine_control & 1))
                 chunk.kind = KIND_VERIFY if hit else KIND_UNIQUE
             chunk.sent = True
             egress.append(chunk)
@@ -401,6 +435,79 @@
     hits = [table.probe(fp)[0] for fp in (fps[0], fps[3], fps[5])]
     tally.check("evicted entry misses, others hit", hits == [False, True, True], str(hits))
 
+    print("model: CONTROL register")
+    engine = Engine()
+    tally.check("CONTROL reads 0 after reset", engine.read_register(ADDRESS_CONTROL) == 0)
+    engine.write_register(ADDRESS_CONTROL, 0xFFFFFFFF)
+    tally.check("CONTROL keeps bit 0 only", engine.read_register(ADDRESS_CONTROL) == 1)
+    engine.write_register(ADDRESS_CONTROL, 0xFFFFFFFE)
+    tally.check("CONTROL clears bit 0", engine.read_register(ADDRESS_CONTROL) == 0)
+
+    print("model: dedup_disable forces misses")
+    engine = Engine()
+    full_chunk(engine, 100, keys)
+    egress = engine.process()
+    engine.write_register(ADDRESS_CONTROL, 1)
+    full_chunk(engine, 200, keys)
+    egress += engine.process()
+    tally.check("duplicate leaves as unique", egress[1].kind == KIND_UNIQUE, str(egress[1].kind))
+    tally.check("forced miss takes a fresh reference", egress[1].reference == 1, str(egress[1].reference))
+    tally.check("no verify is awaited", not engine.waiting)
+    tally.check("forced miss inserts a second entry", engine.table.ages(base) == [2, 1, None, None],
+                str(engine.table.ages(base)))
+    d = engine.commits()
+    tally.check("both descriptors are unique", [(x["kind"], x["reference"]) for x in d] == [(0, 0), (0, 1)])
+    tally.check("UNIQUE_COUNT counts the forced miss", engine.read_register(ADDRESS_UNIQUE_COUNT) == 2
+                and engine.read_register(ADDRESS_REFERENCE_COUNT) == 0)
+    engine.write_register(ADDRESS_CONTROL, 0)
+    full_chunk(engine, 300, keys)
+    egress = engine.process()
+    tally.check("clearing the bit restores hits", egress[0].kind == KIND_VERIFY and egress[0].reference == 0)
+
+    print("model: verify in flight when dedup_disable is set")
+    engine = Engine()
+    full_chunk(engine, 100, keys)
+    full_chunk(engine, 200, keys)
+    egress = engine.process()
+    engine.write_register(ADDRESS_CONTROL, 1)
+    full_chunk(engine, 300, keys)
+    egress += engine.process()
+    tally.check("later copy is unique", egress[2].kind == KIND_UNIQUE and egress[2].reference == 1)
+    engine.verify(egress[1], match=True)
+    d = engine.commits()
+    tally.check("verify chunk still commits as a reference",
+                [(x["lba"], x["kind"], x["reference"]) for x in d] == [(100, 0, 0), (200, 1, 0), (300, 0, 1)],
+                str(d))
+
+    print("model: several matching ways after dedup_disable")
+    engine = Engine()
+    engine.write_register(ADDRESS_CONTROL, 1)
+    for lba in range(6):
+        full_chunk(engine, 400 + lba, keys)
+    egress = engine.process()
+    tally.check("six forced misses", [c.reference for c in egress] == list(range(6)))
+    tally.check("ages after two evictions of one tag", engine.table.ages(base) == [2, 1, 4, 3],
+                str(engine.table.ages(base)))
+    engine.write_register(ADDRESS_CONTROL, 0)
+    full_chunk(engine, 410, keys)
+    egress = engine.process()
+    tally.check("hit takes the lowest matching way", egress[0].kind == KIND_VERIFY and egress[0].reference == 4,
+                f"kind {egress[0].kind} reference {egress[0].reference}")
+
+    print("model: ring reset with dedup_disable set")
+    engine = Engine()
+    full_chunk(engine, 100, keys)
+    engine.write_register(ADDRESS_CONTROL, 1)
+    engine.ring_reset()
+    tally.check("CONTROL reads 0 after the ring reset", engine.read_register(ADDRESS_CONTROL) == 0)
+    full_chunk(engine, 200, keys)
+    egress = engine.process()
+    tally.check("engine keeps the old bit until the resend", [c.kind for c in egress] == [KIND_UNIQUE, KIND_UNIQUE])
+    engine.send_configuration()
+    full_chunk(engine, 300, keys)
+    egress = engine.process()
+    tally.check("resend clears the bit in the engine", egress[0].kind == KIND_VERIFY and egress[0].reference == 0)
+
     print(f"{tally.passed} passed, {tally.failed} failed")
     return tally.failed == 0
 
