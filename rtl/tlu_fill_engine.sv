// Fill engine for the table fill stream.
// Beats are taken into a two-slot buffer together with the entry position they fill, which starts at
// FILL_BASE, steps by one beat and goes back to FILL_BASE after tlast. The head slot is mapped to banks and
// rows for the applied mode and presented to the gather pipe until each of its writes issues. A beat that has
// waited 64 cycles raises force_hold, which closes the request port until its writes have issued. While a beat
// with tlast is buffered, and at the edge that accepts it, packet_hold closes the request port as well.
module tlu_fill_engine #(
  parameter int NUM_BANKS = 16
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  input  logic                      fill_tvalid,
  output logic                      fill_tready,
  input  logic [127:0]              fill_tdata,
  input  logic                      fill_tlast,

  input  logic                      accept_block,
  input  logic [1:0]                mode_copies,
  input  logic [9:0]                fill_base,
  input  logic                      restart,

  output logic                      fill_write_valid,
  input  logic                      fill_write_issue,
  output logic [NUM_BANKS-1:0]      fill_write_banks,
  output logic [NUM_BANKS*8-1:0]    fill_write_rows,
  output logic [NUM_BANKS*32-1:0]   fill_write_data,

  output logic                      fill_idle,
  output logic                      beat_written,
  output logic                      force_hold,
  output logic                      packet_hold
);

  localparam logic [1:0] COPIES_16 = 2'd2;
  localparam int WAIT_LIMIT = 64;

  logic         head_valid;
  logic         tail_valid;
  logic [127:0] head_data;
  logic [127:0] tail_data;
  logic         head_last;
  logic         tail_last;
  logic [9:0]   head_position;
  logic [9:0]   tail_position;
  logic [6:0]   head_wait;
  logic [6:0]   tail_wait;
  logic [1:0]   word_step;
  logic [9:0]   fill_position;

  logic         push;
  logic         last_write;
  logic         pop;
  logic         head_keep;
  logic         head_load;
  logic         tail_load;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic [6:0]   head_wait_step;
  logic [6:0]   tail_wait_step;
  logic [6:0]   head_wait_next;
  logic [6:0]   tail_wait_next;
  logic         force_hold_next;
  logic         head_clk;
  logic         tail_clk;
  logic         last_accept;
  logic         last_kept;

  // Buffer control
  assign push = fill_tvalid & fill_tready;
  assign last_write = (mode_copies != COPIES_16) | (word_step == 2'd3);
  assign pop = fill_write_issue & last_write;
  assign head_keep = head_valid & ~pop;
  assign head_load = ~head_keep & (tail_valid | push);
  assign tail_load = push & (head_keep | tail_valid);
  assign head_valid_next = head_keep | tail_valid | push;
  assign tail_valid_next = head_keep ? (tail_valid | push) : (tail_valid & push);

  // Wait counts saturate at the limit
  assign head_wait_step = (head_wait == 7'(WAIT_LIMIT)) ? head_wait : head_wait + 7'd1;
  assign tail_wait_step = (tail_wait == 7'(WAIT_LIMIT)) ? tail_wait : tail_wait + 7'd1;

  always_comb begin
    head_wait_next = head_wait_step;
    if (head_load) begin
      head_wait_next = tail_valid ? tail_wait_step : 7'd0;
    end
  end

  always_comb begin
    tail_wait_next = tail_wait_step;
    if (tail_load) begin
      tail_wait_next = 7'd0;
    end
  end

  // Hold from registered state only, because a beat pushed into an empty head starts its wait at 0
  assign force_hold_next = head_keep ? (head_wait_step == 7'(WAIT_LIMIT))
                         : (tail_valid & (tail_wait_step == 7'(WAIT_LIMIT)));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_wait <= 7'd0;
      tail_wait <= 7'd0;
      force_hold <= 1'b0;
      fill_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      head_wait <= head_wait_next;
      tail_wait <= tail_wait_next;
      force_hold <= force_hold_next;
      fill_tready <= ~tail_valid_next & ~accept_block;
    end
  end

  // Beat slots
  tlu_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tlu_clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : fill_tdata;
    head_position <= tail_valid ? tail_position : fill_position;
    head_last <= tail_valid ? tail_last : fill_tlast;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= fill_tdata;
    tail_position <= fill_position;
    tail_last <= fill_tlast;
  end

  // Packet hold
  // The accepting handshake enters last and combinationally, so req_ready is already low after the edge that
  // takes the tlast beat. The rest comes from registers and releases at the edge of that beat's last write.
  assign last_accept = push & fill_tlast;
  assign last_kept = (head_keep & head_last) | (tail_valid & tail_last);
  assign packet_hold = last_kept | last_accept;

  // Entry position
  // Mapping reads only the position bits inside the applied table, so a plain counter wraps at the table size.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_position <= 10'd0;
    end else if (restart) begin
      fill_position <= fill_base;
    end else if (push) begin
      fill_position <= fill_tlast ? fill_base : fill_position + 10'd1;
    end
  end

  // Write step within a 16-copy beat
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_step <= 2'd0;
    end else if (fill_write_issue) begin
      word_step <= last_write ? 2'd0 : word_step + 2'd1;
    end
  end

  // Bank mapping of the head beat
  logic [7:0] write_row;

  assign write_row = (mode_copies == 2'd1) ? head_position[7:0]
                   : (mode_copies == COPIES_16) ? {head_position[5:0], word_step}
                   : head_position[9:2];

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [3:0] bank_number;
    logic [3:0] skew_offset;
    logic       skew_enable;
    logic [1:0] skew_select;
    logic [1:0] copy_select;
    logic [1:0] word_select;
    logic       bank_enable;

    assign bank_number = 4'(bank);
    assign skew_offset = bank_number - head_position[5:2];
    assign skew_enable = skew_offset[3:2] == head_position[1:0];
    assign skew_select = skew_offset[1:0];
    assign copy_select = bank_number[1:0] - head_position[1:0];

    always_comb begin
      case (mode_copies)
        2'd1: begin
          bank_enable = 1'b1;
          word_select = copy_select;
        end
        2'd2: begin
          bank_enable = 1'b1;
          word_select = word_step;
        end
        default: begin
          bank_enable = skew_enable;
          word_select = skew_select;
        end
      endcase
    end

    assign fill_write_banks[bank] = bank_enable;
    assign fill_write_rows[bank*8 +: 8] = write_row;
    assign fill_write_data[bank*32 +: 32] = head_data[word_select*32 +: 32];
  end

  // Status
  assign fill_write_valid = head_valid;
  assign fill_idle = ~head_valid;
  assign beat_written = pop;

endmodule
