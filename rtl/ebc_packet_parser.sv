// Packet parser
module ebc_packet_parser
  import ebc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pin_rst_n,
  input  logic                                  released,
  input  logic                                  scan_en,
  input  logic                                  pkt_valid,
  input  logic [PKT_BITS-1:0]                   pkt_data,
  output logic                                  pkt_ready,
  input  logic                                  frame_hold,
  input  logic                                  setup_hold,
  input  logic                                  write_buffer,
  output logic                                  frame_header,
  output logic [7:0]                            frame_tag,
  output logic                                  frame_complete,
  output logic                                  complete_buffer,
  output logic                                  config_write,
  output logic [PARTITIONS*ROWS*COUNT_BITS-1:0] config_counts,
  output logic [BANKS-1:0]                      bank_write,
  output logic [BANK_ADDR_BITS-1:0]             bank_write_addr,
  output logic [BRICK_BITS-1:0]                 bank_write_data,
  output logic [PARTITIONS-1:0]                 ld_valid,
  output logic [LD_ADDR_BITS-1:0]               ld_addr,
  output logic [LD_DATA_BITS-1:0]               ld_data
);

  localparam logic [1:0] MODE_HEADER = 2'd0;
  localparam logic [1:0] MODE_FRAME = 2'd1;
  localparam logic [1:0] MODE_LOAD = 2'd2;
  localparam int PAIR_BITS = SLOT_ADDR_BITS;
  localparam int BEAT_COUNT_BITS = 10;

  logic [1:0]                    mode_q;
  logic [BRICK_INDEX_BITS-1:0]   brick_q;
  logic                          buffer_q;
  logic [1:0]                    load_partition_q;
  logic [BEAT_COUNT_BITS-1:0]    load_left_q;
  logic [PAIR_BITS-1:0]          pair_q;
  logic [PKT_BITS-1:0]           beat_q;
  logic [BANKS-1:0]              bank_write_q;
  logic [BANK_ADDR_BITS-1:0]     bank_write_addr_q;
  logic                          complete_q;
  logic                          header_full_q;
  logic                          load_low_q;
  logic                          load_high_q;
  logic [PARTITIONS-1:0]         ld_valid_q;
  logic [LD_ADDR_BITS-1:0]       ld_addr_q;
  logic [LD_DATA_BITS-1:0]       ld_data_q;

  logic [3:0] pkt_opcode;
  logic [3:0] header_opcode;
  logic       header;
  logic       open;
  logic       blocked;
  logic       hold;
  logic       take;
  logic       accept;
  logic       accept_header;
  logic       accept_body;
  logic       frame_beat;
  logic       load_beat;
  logic       last_brick;
  logic       last_beat;
  logic       low_write;
  logic       ld_write;
  logic       beat_clk;
  logic       ld_clk;

  // Decode the opcodes on the port and in the header register
  assign pkt_opcode = pkt_data[3:0];
  assign header_opcode = beat_q[3:0];
  assign header = (mode_q == MODE_HEADER);

  // Hold a header that frame control cannot take yet
  // A header beat is always taken into beat_q and decoded there one cycle
  // later, so pkt_ready comes from registers only and never from pkt_data.
  assign open = released && pin_rst_n && !load_low_q;
  assign blocked = ((header_opcode == OP_FRAME) && frame_hold) ||
                   (((header_opcode == OP_LOAD) || (header_opcode == OP_CONFIG)) && setup_hold);
  assign hold = header_full_q && blocked;
  assign take = header_full_q && open && !blocked;
  assign pkt_ready = open && !hold;

  assign accept = pkt_valid && pkt_ready;
  assign accept_header = accept && header;
  assign accept_body = accept && !header;
  assign frame_beat = accept_body && (mode_q == MODE_FRAME);
  assign load_beat = accept_body && (mode_q == MODE_LOAD);
  assign last_brick = (brick_q == BRICK_INDEX_BITS'(BRICKS - 1));
  assign last_beat = (load_left_q == '0);

  // Header events for frame control
  assign frame_header = take && (header_opcode == OP_FRAME);
  assign frame_tag = beat_q[15:8];
  assign config_write = take && (header_opcode == OP_CONFIG);
  assign config_counts = beat_q[32 +: PARTITIONS*ROWS*COUNT_BITS];

  // Mark the header register full until its header takes effect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_full_q <= 1'b0;
    end else if (accept_header) begin
      header_full_q <= 1'b1;
    end else if (take) begin
      header_full_q <= 1'b0;
    end
  end

  // Track the packet
  // The mode steps to the body at the header beat, so the first body beat
  // can follow in the cycle in which the header takes effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_HEADER;
    end else if (accept_header && (pkt_opcode == OP_FRAME)) begin
      mode_q <= MODE_FRAME;
    end else if (accept_header && (pkt_opcode == OP_LOAD)) begin
      mode_q <= MODE_LOAD;
    end else if (frame_beat && last_brick) begin
      mode_q <= MODE_HEADER;
    end else if (load_beat && last_beat) begin
      mode_q <= MODE_HEADER;
    end
  end

  // Count frame bricks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brick_q <= '0;
    end else if (frame_beat) begin
      brick_q <= brick_q + 1'b1;
    end
  end

  // Take the write buffer with the header beat
  // write_buffer cannot change while a header waits, and buffer_q must be
  // ready for a first brick in the cycle in which the header takes effect.
  always_ff @(posedge clk) begin
    if (accept_header) begin
      buffer_q <= write_buffer;
    end
  end

  // Capture the load header
  always_ff @(posedge clk) begin
    if (accept_header && (pkt_opcode == OP_LOAD)) begin
      load_partition_q <= pkt_data[5:4];
      load_left_q <= pkt_data[32 +: BEAT_COUNT_BITS];
    end else if (load_beat) begin
      load_left_q <= load_left_q - 1'b1;
    end
  end

  // Step the pair address per write, restarting at a load header
  always_ff @(posedge clk) begin
    if (accept_header && (pkt_opcode == OP_LOAD)) begin
      pair_q <= pkt_data[16 +: PAIR_BITS];
    end else if (ld_write) begin
      pair_q <= pair_q + 1'b1;
    end
  end

  // Hold each beat, a header until it takes effect
  ebc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= pkt_data;
  end

  // Write a frame beat into its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write_q <= '0;
      complete_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_write_q[bank] <= frame_beat && (brick_q[1:0] == bank[1:0]);
      end
      complete_q <= frame_beat && last_brick;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_beat) begin
      bank_write_addr_q <= {buffer_q, brick_q[BRICK_INDEX_BITS-1:2]};
    end
  end

  // A frame beat taken at the first edge that samples rst_n low writes no
  // bank and completes no frame, since pin_rst_n is low in the next cycle.
  assign bank_write = bank_write_q & {BANKS{pin_rst_n}};
  assign bank_write_addr = bank_write_addr_q;
  assign bank_write_data = beat_q;
  assign frame_complete = complete_q && pin_rst_n;
  assign complete_buffer = bank_write_addr_q[BANK_ADDR_BITS-1];

  // Split a load beat into its low and high pair
  // The low pair goes out in the cycle after the beat only while pin_rst_n
  // is high, and the high pair only after its low pair. So a beat taken at
  // the first edge that samples rst_n low writes neither pair, and a beat
  // taken before it writes both before parser_rst_n clears this stage.
  assign low_write = load_low_q && pin_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_low_q <= 1'b0;
      load_high_q <= 1'b0;
      ld_valid_q <= '0;
    end else begin
      load_low_q <= load_beat;
      load_high_q <= low_write;
      for (int part = 0; part < PARTITIONS; part++) begin
        ld_valid_q[part] <= ld_write && (load_partition_q == part[1:0]);
      end
    end
  end

  assign ld_write = low_write || load_high_q;

  ebc_clock_gate u_load_gate (
    .clk(clk),
    .enable(ld_write),
    .test_enable(scan_en),
    .gated_clk(ld_clk)
  );

  // Map pair {row, line, SRAM} to {row, SRAM, word}
  always_ff @(posedge ld_clk) begin
    ld_addr_q <= {pair_q[PAIR_BITS-1], pair_q[1:0], pair_q[PAIR_BITS-2:2]};
    if (load_low_q) begin
      ld_data_q <= beat_q[LD_DATA_BITS-1:0];
    end else begin
      ld_data_q <= beat_q[PKT_BITS-1:LD_DATA_BITS];
    end
  end

  assign ld_valid = ld_valid_q;
  assign ld_addr = ld_addr_q;
  assign ld_data = ld_data_q;

endmodule
