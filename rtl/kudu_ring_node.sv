// Register ring node

module kudu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // register access
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [5:0] NODE_ID = 6'h01;
  localparam logic [2:0] LAST_BYTE = 3'd5;

  logic        armed;
  logic        frame_accept;
  logic        frame_in;
  logic [7:0]  data_in;
  logic [2:0]  byte_index;
  logic        header;
  logic        header_taken;
  logic        packet_taken;
  logic        packet_write;
  logic [7:0]  packet_address;
  logic [31:0] packet_word;
  logic [7:0]  forward_data;

  // Ignore the rest of a packet that is still arriving when the reset ends. Its next byte would otherwise be
  // taken as a header, and a data byte that looks like this node's header would write a register.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_in_frame) begin
      armed <= 1'b1;
    end
  end

  assign frame_accept = ring_in_frame && armed;

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_in <= 1'b0;
    end else begin
      frame_in <= frame_accept;
    end
  end

  always_ff @(posedge ring_clk) begin
    data_in <= ring_in_data;
  end

  // Count bytes within a packet, starting again after byte 5 for packets sent back to back
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
    end else if (!frame_in || !frame_accept || byte_index == LAST_BYTE) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  // header decode
  assign header = byte_index == 3'd0;
  assign header_taken = header && data_in[5:0] == NODE_ID && !data_in[6];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      packet_taken <= 1'b0;
      packet_write <= 1'b0;
    end else if (frame_in && header) begin
      packet_taken <= header_taken;
      packet_write <= data_in[7];
    end
  end

  // register address
  assign read_address = data_in;

  always_ff @(posedge ring_clk) begin
    if (frame_in && byte_index == 3'd1) begin
      packet_address <= data_in;
    end
  end

  // Load the read value after the address byte, then shift the data bytes through, least significant first
  always_ff @(posedge ring_clk) begin
    if (frame_in && byte_index == 3'd1) begin
      packet_word <= read_data;
    end else if (frame_in) begin
      packet_word <= {data_in, packet_word[31:8]};
    end
  end

  // register write on the last byte
  assign write_enable = frame_in && packet_taken && packet_write && byte_index == LAST_BYTE;
  assign write_address = packet_address;
  assign write_data = {data_in, packet_word[31:8]};

  // Set done on a taken header and put the read value in place of the data bytes
  always_comb begin
    forward_data = data_in;
    if (header_taken) begin
      forward_data[6] = 1'b1;
    end else if (packet_taken && !packet_write && byte_index >= 3'd2) begin
      forward_data = packet_word[7:0];
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= frame_in;
      ring_out_data <= frame_in ? forward_data : '0;
    end
  end

endmodule
