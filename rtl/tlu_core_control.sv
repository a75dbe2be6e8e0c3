// Mode controller on the core clock.
// A copy of MODE and FILL_BASE taken from the APB side closes the request and fill ports from the next edge and is
// applied only when the queue, the pipeline and the fill buffer are empty. After a core reset the controller
// asks for the APB registers again and keeps the ports closed until that copy is applied.
module tlu_core_control (
  input  logic       clk,
  input  logic       core_reset,

  input  logic       config_take,
  input  logic [1:0] config_copies,
  input  logic [9:0] config_base,
  output logic       mode_wanted,

  input  logic       pipe_idle,
  input  logic       fill_idle,
  input  logic       req_ready,
  input  logic       fill_tready,

  output logic       mode_hold,
  output logic       mode_restart,
  output logic [1:0] applied_copies,
  output logic [9:0] applied_base,
  output logic [4:0] status_word
);

  logic core_ready;
  logic change_pending;
  logic drained;
  logic ports_closed;
  logic apply;

  // The apply waits for both port registers to be low as well, so that no transfer can be taken at the apply
  // edge. This keeps the port inputs out of the decision, at the cost of one cycle after a copy.
  assign drained = pipe_idle & fill_idle;
  assign ports_closed = ~req_ready & ~fill_tready;
  assign apply = change_pending & ~config_take & drained & ports_closed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mode_wanted <= 1'b1;
      change_pending <= 1'b0;
      core_ready <= 1'b0;
      applied_copies <= 2'd0;
      applied_base <= 10'd0;
      mode_restart <= 1'b0;
    end else begin
      mode_restart <= apply;
      if (config_take) begin
        mode_wanted <= 1'b0;
        change_pending <= 1'b1;
        core_ready <= 1'b0;
      end else if (apply) begin
        change_pending <= 1'b0;
        core_ready <= 1'b1;
        applied_copies <= config_copies;
        applied_base <= config_base;
      end
    end
  end

  assign mode_hold = ~core_ready;

  // STATUS fields
  assign status_word = {change_pending, applied_copies, drained, core_ready};

endmodule
