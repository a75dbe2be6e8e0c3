// Port faults between the testbench and grimma_tlu, each of which the bench must report.
// The bench takes this module when built with BENCH_FAULT defined; +fault=N picks the fault.
//   1 a masked lane returns the data of the previous response (lane 7)
//   2 every response leaves one cycle late
//   3 req_ready stays high through a core reset
//   4 the second entry of every eighth fill beat is swapped with the first
//   5 GATHER_COUNT reads one too high
//   6 a response tag is off by one once in 64 responses
//   7 after a read ends with apb_pslverr or presetn falls, the next core register read returns the
//     data of the last good read, as a late acknowledge of the cut read would
//   8 req_ready reads high at the edge after the one that takes a packet's last beat
module tlu_port_fault (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  input  logic [11:0]  apb_paddr,
  input  logic         design_req_ready,
  input  logic         design_rsp_valid,
  input  logic [7:0]   design_rsp_tag,
  input  logic [511:0] design_rsp_data,
  input  logic         design_fill_tready,
  input  logic [31:0]  design_apb_prdata,
  input  logic         fill_tvalid,
  input  logic         fill_tlast,
  input  logic [127:0] fill_tdata,
  output logic         req_ready,
  output logic         rsp_valid,
  output logic [7:0]   rsp_tag,
  output logic [511:0] rsp_data,
  output logic         fill_tready,
  output logic [31:0]  apb_prdata,
  output logic [127:0] design_fill_tdata
);

  logic         late_valid = 1'b0;
  logic [7:0]   late_tag = '0;
  logic [511:0] late_data = '0;
  logic [15:0]  previous_lane = '0;
  logic [5:0]   response_count = '0;
  logic [2:0]   beat_count = '0;
  logic         packet_ended = 1'b0;
  logic [31:0]  last_read = '0;
  logic         read_cut = 1'b0;
  int           fault = 0;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
  end

  always @(posedge clk) begin
    late_valid <= design_rsp_valid;
    late_tag <= design_rsp_tag;
    late_data <= design_rsp_data;
    if (design_rsp_valid) begin
      previous_lane <= rsp_data[7*16 +: 16];
      response_count <= response_count + 6'd1;
    end
    if (fill_tready) beat_count <= beat_count + 3'd1;
    packet_ended <= fill_tvalid & design_fill_tready & fill_tlast;
  end

  always @(posedge pclk) begin
    if (!presetn) read_cut <= 1'b1;
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite) begin
      if (apb_pslverr) begin
        read_cut <= 1'b1;
      end else if (apb_paddr >= 12'h008) begin
        last_read <= design_apb_prdata;
        read_cut <= 1'b0;
      end
    end
  end

  always_comb begin
    req_ready = design_req_ready;
    rsp_valid = design_rsp_valid;
    rsp_tag = design_rsp_tag;
    rsp_data = design_rsp_data;
    fill_tready = design_fill_tready;
    apb_prdata = design_apb_prdata;
    design_fill_tdata = fill_tdata;
    case (fault)
      1: if (design_rsp_data[7*16 +: 16] == 16'h0) rsp_data[7*16 +: 16] = previous_lane;
      2: begin
        rsp_valid = late_valid;
        rsp_tag = late_tag;
        rsp_data = late_data;
      end
      3: if (!rst_n) req_ready = 1'b1;
      4: if (beat_count == 3'd0) design_fill_tdata = {fill_tdata[127:32], fill_tdata[15:0], fill_tdata[31:16]};
      5: if (apb_paddr == 12'h00C) apb_prdata = design_apb_prdata + 32'd1;
      6: if (response_count == 6'd63) rsp_tag = design_rsp_tag + 8'd1;
      7: if (read_cut && apb_paddr >= 12'h008) apb_prdata = last_read;
      8: if (packet_ended) req_ready = 1'b1;
      default: ;
    endcase
  end

endmodule
