`timescale 1ps/1ps
// Power-up with presetn at its shortest and rst_n released first. Flops start from legal two-state values that
// the reset must clear, chosen by +powerup:
//   out_of_reset  a loaded bundle (MODE 3, FILL_BASE 0x155), a pending send and both sides out of reset
//   in_reset      the same bundle and send, with every reset synchroniser stage and reset register at 1 (the APB
//                 side's view of the core reset included) and the port registers behind req_ready, fill_tready,
//                 rsp_valid and apb_pready at 1
// The core must not leave reset before the APB side has been through its own, and must take only the reset bundle.
// At the ports (Grimma-TLU interface, Resets), req_ready, fill_tready and rsp_valid are 0 after clk edge 3 and
// apb_pready after pclk edge 3; req_ready and fill_tready stay 0 at least until the APB side has left its reset at
// pclk edge 3 after presetn rises, and rsp_valid and apb_pready stay 0 throughout, since no gather or access is made.
module reset_order_tb;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic req_ready, rsp_valid, fill_tready, apb_pready, apb_pslverr;
  logic [7:0] rsp_tag;
  logic [7:0] scan_out;
  logic [511:0] rsp_data;
  logic [31:0] apb_prdata;
  int failures = 0;
  bit apb_reset_seen = 0;
  bit core_reset_seen = 0;
  string powerup;
  int clk_edges = 0;
  int pclk_edges = 0;
  int pclk_release_edges = 0;

  always #625 clk = ~clk;
  initial begin
    #500;
    forever begin
      pclk = 1;
      #5000 pclk = 0;
      #5000;
    end
  end

  grimma_tlu dut (
    .clk, .rst_n, .pclk, .presetn,
    .req_valid(1'b0), .req_ready, .req_index('0), .req_mask('0), .req_tag('0),
    .rsp_valid, .rsp_tag, .rsp_data,
    .fill_tvalid(1'b0), .fill_tready, .fill_tdata('0), .fill_tlast(1'b0),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr('0), .apb_pwdata('0),
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_in('0), .scan_out
  );

  // Power-up state
  initial begin
    if (!$value$plusargs("powerup=%s", powerup))
      powerup = "";
    if (powerup == "out_of_reset") begin
      dut.core_reset_synchroniser.stage1 = 0;
      dut.core_reset_synchroniser.stage2 = 0;
      dut.apb_reset_synchroniser.stage1 = 0;
      dut.apb_reset_synchroniser.stage2 = 0;
      dut.apb_pin_synchroniser.stage1 = 0;
      dut.apb_pin_synchroniser.stage2 = 0;
      dut.core_reset = 0;
      dut.apb_reset = 0;
    end else if (powerup == "in_reset") begin
      dut.core_reset_synchroniser.stage1 = 1;
      dut.core_reset_synchroniser.stage2 = 1;
      dut.apb_reset_synchroniser.stage1 = 1;
      dut.apb_reset_synchroniser.stage2 = 1;
      dut.apb_pin_synchroniser.stage1 = 1;
      dut.apb_pin_synchroniser.stage2 = 1;
      dut.apb_reset_synchroniser_core.stage1 = 1;
      dut.apb_reset_synchroniser_core.stage2 = 1;
      dut.apb_pin_reset_held = 1;
      dut.core_reset = 1;
      dut.apb_reset = 1;
      core_reset_seen = 1;
      dut.gather_pipe.u_queue.ready_q = 1;
      dut.fill_engine.fill_tready = 1;
      dut.gather_pipe.u_response.valid_q = 1;
      dut.apb_regs.apb_pready = 1;
    end else begin
      $display("FAIL: +powerup is '%s', not out_of_reset or in_reset", powerup);
      $finish;
    end
    dut.apb_regs.mode_copies = 2'd3;
    dut.apb_regs.fill_base = 10'h155;
    dut.config_cdc.config_request = 0;
    dut.config_cdc.send_pending = 1;
    dut.config_cdc.release_count = 2'd3;
    dut.config_cdc.core_reset_sync.stage1 = 0;
    dut.config_cdc.core_reset_sync.stage2 = 0;
    dut.config_cdc.acknowledge_sync.stage1 = 0;
    dut.config_cdc.acknowledge_sync.stage2 = 0;
    dut.config_cdc.wanted_sync.stage1 = 0;
    dut.config_cdc.wanted_sync.stage2 = 0;
    dut.config_cdc.request_sync.stage1 = 0;
    dut.config_cdc.request_sync.stage2 = 0;
    dut.config_cdc.config_acknowledge = 0;
    if (powerup == "in_reset") begin
      dut.config_cdc.core_reset_sync.stage1 = 1;
      dut.config_cdc.core_reset_sync.stage2 = 1;
    end
  end

  // rst_n low for 3 clk cycles, presetn low at exactly three pclk edges (0.5, 10.5 and 20.5 ns)
  initial begin
    #4050 rst_n = 1;
    #16950 presetn = 1;
  end

  always @(negedge dut.apb_reset)
    apb_reset_seen = 1;

  always @(posedge dut.core_reset)
    core_reset_seen = 1;

  always @(negedge dut.core_reset)
    if (core_reset_seen && !apb_reset_seen) begin
      $display("FAIL %0.3f ns: core leaves reset before the APB side has been reset", $time / 1000.0);
      failures++;
    end

  always @(posedge clk)
    // Before the core reset takes hold, the power-up state does not matter
    if (core_reset_seen && dut.config_take === 1'b1
        && (dut.config_cdc.bundle_copies !== 2'd0 || dut.config_cdc.bundle_base !== 10'd0)) begin
      $display("FAIL %0.3f ns: core takes bundle COPIES %0d FILL_BASE 0x%h", $time / 1000.0,
               dut.config_cdc.bundle_copies, dut.config_cdc.bundle_base);
      failures++;
    end

  // Port levels, read between edges: clk edges counted from power-up, pclk edges from power-up and from the first
  // that samples presetn high
  always @(posedge clk)
    clk_edges++;

  always @(posedge pclk) begin
    pclk_edges++;
    if (presetn === 1'b1)
      pclk_release_edges++;
  end

  always @(negedge clk)
    if (clk_edges >= 3) begin
      if (pclk_release_edges < 3 && (req_ready !== 1'b0 || fill_tready !== 1'b0)) begin
        $display("FAIL %0.3f ns: req_ready %b fill_tready %b after clk edge %0d, before the APB side leaves reset",
                 $time / 1000.0, req_ready, fill_tready, clk_edges);
        failures++;
      end
      if (rsp_valid !== 1'b0) begin
        $display("FAIL %0.3f ns: rsp_valid %b after clk edge %0d with no gather sent", $time / 1000.0, rsp_valid,
                 clk_edges);
        failures++;
      end
    end

  always @(negedge pclk)
    if (pclk_edges >= 3 && apb_pready !== 1'b0) begin
      $display("FAIL %0.3f ns: apb_pready %b after pclk edge %0d with no access made", $time / 1000.0, apb_pready,
               pclk_edges);
      failures++;
    end

  initial begin
    #300000;
    if (req_ready !== 1'b1 || fill_tready !== 1'b1) begin
      $display("FAIL: req_ready is %b and fill_tready %b after 300 ns", req_ready, fill_tready);
      failures++;
    end
    if (failures == 0)
      $display("PASS reset order, power-up %s", powerup);
    else
      $display("FAIL reset order, power-up %s, %0d failures", powerup, failures);
    $finish;
  end
endmodule
