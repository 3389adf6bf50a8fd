module olot_tm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic [9:0]   in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  input  logic         dis_valid,
  input  logic [9:0]   dis_flow,
  input  logic [8:0]   dis_count,
  output logic         dis_ready,

  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic [1:0]   eg_tdest,
  output logic         eg_tlast,
  output logic         eg_tvalid,
  input  logic [3:0]   eg_credit,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // scan chains
  // Core chain i runs from scan_in[i] through chain i of slices 0, 1, 2 and 3 in that order. The layout adds the
  // top's own core flops between slice 3 and scan_out[i], and the pclk flops between scan_in[4] and scan_out[4].
  logic [4:0][3:0] slice_scan;

  assign slice_scan[0] = scan_in[3:0];
  assign scan_out[3:0] = slice_scan[4];
  assign scan_out[4]   = scan_in[4];

  // resets
  logic       core_rst_n;
  logic       apb_rst_n;
  logic [3:0] slice_reset_q;
  logic [3:0] slice_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_sync_n(apb_rst_n)
  );

  // one boundary register per partition, so all slices leave reset in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slice_reset_q <= 4'd0;
    end else begin
      slice_reset_q <= 4'hF;
    end
  end

  assign slice_rst_n = test_mode ? {4{rst_n}} : slice_reset_q;

  // partition signals
  logic [3:0]         enq_valid;
  logic [127:0]       enq_data;
  logic               enq_seg_last;
  logic [5:0]         enq_bytes;
  logic [7:0]         enq_flow;
  logic               enq_pkt_first;
  logic               enq_pkt_last;
  logic               enq_abort;
  logic [3:0]         enq_credit;

  logic [3:0]         del_valid;
  logic [7:0]         del_flow;
  logic [8:0]         del_count;
  logic [3:0]         del_ready;

  logic [3:0]         csr_valid;
  logic               csr_write;
  logic [3:0]         csr_addr;
  logic [15:0]        csr_wdata;
  logic [3:0]         csr_rvalid;
  logic [3:0][15:0]   csr_rdata;

  logic [3:0]         deq_valid;
  logic [7:0]         deq_flow;
  logic [1:0]         deq_carrier;
  logic [13:0]        deq_allow;
  logic [7:0]         deq_budget;

  logic [3:0][3:0]    seg_go;
  logic [3:0]         seg_valid;
  logic [3:0][127:0]  seg_data;
  logic [3:0][15:0]   seg_keep;
  logic [3:0]         seg_seg_last;
  logic [3:0]         seg_pkt_last;
  logic [3:0][1:0]    seg_carrier;
  logic [3:0]         seg_turn_last;
  logic [3:0][7:0]    seg_end_flow;
  logic [3:0][13:0]   seg_end_bytes;
  logic [3:0][7:0]    seg_end_segments;
  logic [3:0][13:0]   seg_end_deficit;
  logic [3:0]         seg_end_empty;
  logic [3:0]         seg_end_budget;
  logic [3:0]         seg_credit;

  logic [3:0]         evt_valid;
  logic [3:0][7:0]    evt_flow;

  qm_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan[0]),
    .scan_out        (slice_scan[1]),
    .enq_valid       (enq_valid[0]),
    .enq_data        (enq_data),
    .enq_seg_last    (enq_seg_last),
    .enq_bytes       (enq_bytes),
    .enq_flow        (enq_flow),
    .enq_pkt_first   (enq_pkt_first),
    .enq_pkt_last    (enq_pkt_last),
    .enq_abort       (enq_abort),
    .enq_credit      (enq_credit[0]),
    .del_valid       (del_valid[0]),
    .del_flow        (del_flow),
    .del_count       (del_count),
    .del_ready       (del_ready[0]),
    .csr_valid       (csr_valid[0]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[0]),
    .csr_rdata       (csr_rdata[0]),
    .deq_valid       (deq_valid[0]),
    .deq_flow        (deq_flow),
    .deq_carrier     (deq_carrier),
    .deq_allow       (deq_allow),
    .deq_budget      (deq_budget),
    .seg_go          (seg_go[0]),
    .seg_valid       (seg_valid[0]),
    .seg_data        (seg_data[0]),
    .seg_keep        (seg_keep[0]),
    .seg_seg_last    (seg_seg_last[0]),
    .seg_pkt_last    (seg_pkt_last[0]),
    .seg_carrier     (seg_carrier[0]),
    .seg_turn_last   (seg_turn_last[0]),
    .seg_end_flow    (seg_end_flow[0]),
    .seg_end_bytes   (seg_end_bytes[0]),
    .seg_end_segments(seg_end_segments[0]),
    .seg_end_deficit (seg_end_deficit[0]),
    .seg_end_empty   (seg_end_empty[0]),
    .seg_end_budget  (seg_end_budget[0]),
    .seg_credit      (seg_credit[0]),
    .evt_valid       (evt_valid[0]),
    .evt_flow        (evt_flow[0])
  );

  qm_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan[1]),
    .scan_out        (slice_scan[2]),
    .enq_valid       (enq_valid[1]),
    .enq_data        (enq_data),
    .enq_seg_last    (enq_seg_last),
    .enq_bytes       (enq_bytes),
    .enq_flow        (enq_flow),
    .enq_pkt_first   (enq_pkt_first),
    .enq_pkt_last    (enq_pkt_last),
    .enq_abort       (enq_abort),
    .enq_credit      (enq_credit[1]),
    .del_valid       (del_valid[1]),
    .del_flow        (del_flow),
    .del_count       (del_count),
    .del_ready       (del_ready[1]),
    .csr_valid       (csr_valid[1]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[1]),
    .csr_rdata       (csr_rdata[1]),
    .deq_valid       (deq_valid[1]),
    .deq_flow        (deq_flow),
    .deq_carrier     (deq_carrier),
    .deq_allow       (deq_allow),
    .deq_budget      (deq_budget),
    .seg_go          (seg_go[1]),
    .seg_valid       (seg_valid[1]),
    .seg_data        (seg_data[1]),
    .seg_keep        (seg_keep[1]),
    .seg_seg_last    (seg_seg_last[1]),
    .seg_pkt_last    (seg_pkt_last[1]),
    .seg_carrier     (seg_carrier[1]),
    .seg_turn_last   (seg_turn_last[1]),
    .seg_end_flow    (seg_end_flow[1]),
    .seg_end_bytes   (seg_end_bytes[1]),
    .seg_end_segments(seg_end_segments[1]),
    .seg_end_deficit (seg_end_deficit[1]),
    .seg_end_empty   (seg_end_empty[1]),
    .seg_end_budget  (seg_end_budget[1]),
    .seg_credit      (seg_credit[1]),
    .evt_valid       (evt_valid[1]),
    .evt_flow        (evt_flow[1])
  );

  qm_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan[2]),
    .scan_out        (slice_scan[3]),
    .enq_valid       (enq_valid[2]),
    .enq_data        (enq_data),
    .enq_seg_last    (enq_seg_last),
    .enq_bytes       (enq_bytes),
    .enq_flow        (enq_flow),
    .enq_pkt_first   (enq_pkt_first),
    .enq_pkt_last    (enq_pkt_last),
    .enq_abort       (enq_abort),
    .enq_credit      (enq_credit[2]),
    .del_valid       (del_valid[2]),
    .del_flow        (del_flow),
    .del_count       (del_count),
    .del_ready       (del_ready[2]),
    .csr_valid       (csr_valid[2]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[2]),
    .csr_rdata       (csr_rdata[2]),
    .deq_valid       (deq_valid[2]),
    .deq_flow        (deq_flow),
    .deq_carrier     (deq_carrier),
    .deq_allow       (deq_allow),
    .deq_budget      (deq_budget),
    .seg_go          (seg_go[2]),
    .seg_valid       (seg_valid[2]),
    .seg_data        (seg_data[2]),
    .seg_keep        (seg_keep[2]),
    .seg_seg_last    (seg_seg_last[2]),
    .seg_pkt_last    (seg_pkt_last[2]),
    .seg_carrier     (seg_carrier[2]),
    .seg_turn_last   (seg_turn_last[2]),
    .seg_end_flow    (seg_end_flow[2]),
    .seg_end_bytes   (seg_end_bytes[2]),
    .seg_end_segments(seg_end_segments[2]),
    .seg_end_deficit (seg_end_deficit[2]),
    .seg_end_empty   (seg_end_empty[2]),
    .seg_end_budget  (seg_end_budget[2]),
    .seg_credit      (seg_credit[2]),
    .evt_valid       (evt_valid[2]),
    .evt_flow        (evt_flow[2])
  );

  qm_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan[3]),
    .scan_out        (slice_scan[4]),
    .enq_valid       (enq_valid[3]),
    .enq_data        (enq_data),
    .enq_seg_last    (enq_seg_last),
    .enq_bytes       (enq_bytes),
    .enq_flow        (enq_flow),
    .enq_pkt_first   (enq_pkt_first),
    .enq_pkt_last    (enq_pkt_last),
    .enq_abort       (enq_abort),
    .enq_credit      (enq_credit[3]),
    .del_valid       (del_valid[3]),
    .del_flow        (del_flow),
    .del_count       (del_count),
    .del_ready       (del_ready[3]),
    .csr_valid       (csr_valid[3]),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_rvalid      (csr_rvalid[3]),
    .csr_rdata       (csr_rdata[3]),
    .deq_valid       (deq_valid[3]),
    .deq_flow        (deq_flow),
    .deq_carrier     (deq_carrier),
    .deq_allow       (deq_allow),
    .deq_budget      (deq_budget),
    .seg_go          (seg_go[3]),
    .seg_valid       (seg_valid[3]),
    .seg_data        (seg_data[3]),
    .seg_keep        (seg_keep[3]),
    .seg_seg_last    (seg_seg_last[3]),
    .seg_pkt_last    (seg_pkt_last[3]),
    .seg_carrier     (seg_carrier[3]),
    .seg_turn_last   (seg_turn_last[3]),
    .seg_end_flow    (seg_end_flow[3]),
    .seg_end_bytes   (seg_end_bytes[3]),
    .seg_end_segments(seg_end_segments[3]),
    .seg_end_deficit (seg_end_deficit[3]),
    .seg_end_empty   (seg_end_empty[3]),
    .seg_end_budget  (seg_end_budget[3]),
    .seg_credit      (seg_credit[3]),
    .evt_valid       (evt_valid[3]),
    .evt_flow        (evt_flow[3])
  );

  // top units
  logic         init_done;
  logic         drop_oversize;
  logic         drop_malformed;
  logic         end_valid;
  logic [9:0]   end_flow;
  logic [13:0]  end_bytes;
  logic [7:0]   end_segments;
  logic [13:0]  end_deficit;
  logic         end_empty;
  logic         end_budget;

  logic [3:0][9:0]   credit_limit;
  logic [3:0][7:0]   turn_budget;
  logic [31:0][11:0] class_quantum;
  logic [31:0][15:0] shaper_rate;
  logic [31:0][15:0] shaper_burst;
  logic              limit_write;
  logic [1:0]        limit_carrier;
  logic [10:0]       limit_delta;
  logic [3:0][9:0]   credit_free;
  logic [3:0]        credit_overflow;
  logic              flow_request;
  logic              flow_write;
  logic [9:0]        flow_select;
  logic [7:0]        flow_write_quantum;
  logic              flow_done;
  logic [7:0]        flow_quantum;
  logic [13:0]       flow_deficit;

  logic              request;
  logic              request_write;
  logic [13:0]       request_addr;
  logic [15:0]       request_wdata;
  logic              acknowledge;
  logic [31:0]       response_rdata;
  logic              response_error;

  ingress_segmenter u_segmenter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tuser      (in_tuser),
    .in_tlast      (in_tlast),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .enq_valid     (enq_valid),
    .enq_data      (enq_data),
    .enq_seg_last  (enq_seg_last),
    .enq_bytes     (enq_bytes),
    .enq_flow      (enq_flow),
    .enq_pkt_first (enq_pkt_first),
    .enq_pkt_last  (enq_pkt_last),
    .enq_abort     (enq_abort),
    .enq_credit    (enq_credit),
    .drop_oversize (drop_oversize),
    .drop_malformed(drop_malformed)
  );

  discard_distributor u_discard (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .init_done(init_done),
    .dis_valid(dis_valid),
    .dis_flow (dis_flow),
    .dis_count(dis_count),
    .dis_ready(dis_ready),
    .del_valid(del_valid),
    .del_flow (del_flow),
    .del_count(del_count),
    .del_ready(del_ready)
  );

  scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .evt_valid         (evt_valid),
    .evt_flow          (evt_flow),
    .deq_valid         (deq_valid),
    .deq_flow          (deq_flow),
    .deq_carrier       (deq_carrier),
    .deq_allow         (deq_allow),
    .deq_budget        (deq_budget),
    .end_valid         (end_valid),
    .end_flow          (end_flow),
    .end_bytes         (end_bytes),
    .end_segments      (end_segments),
    .end_deficit       (end_deficit),
    .end_empty         (end_empty),
    .end_budget        (end_budget),
    .eg_credit         (eg_credit),
    .credit_limit      (credit_limit),
    .turn_budget       (turn_budget),
    .class_quantum     (class_quantum),
    .shaper_rate       (shaper_rate),
    .shaper_burst      (shaper_burst),
    .limit_write       (limit_write),
    .limit_carrier     (limit_carrier),
    .limit_delta       (limit_delta),
    .credit_free       (credit_free),
    .credit_overflow   (credit_overflow),
    .flow_request      (flow_request),
    .flow_write        (flow_write),
    .flow_select       (flow_select),
    .flow_write_quantum(flow_write_quantum),
    .flow_done         (flow_done),
    .flow_quantum      (flow_quantum),
    .flow_deficit      (flow_deficit)
  );

  egress_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .seg_valid       (seg_valid),
    .seg_data        (seg_data),
    .seg_keep        (seg_keep),
    .seg_seg_last    (seg_seg_last),
    .seg_pkt_last    (seg_pkt_last),
    .seg_carrier     (seg_carrier),
    .seg_turn_last   (seg_turn_last),
    .seg_end_flow    (seg_end_flow),
    .seg_end_bytes   (seg_end_bytes),
    .seg_end_segments(seg_end_segments),
    .seg_end_deficit (seg_end_deficit),
    .seg_end_empty   (seg_end_empty),
    .seg_end_budget  (seg_end_budget),
    .seg_credit      (seg_credit),
    .seg_go          (seg_go),
    .grant_valid     (deq_valid),
    .grant_carrier   (deq_carrier),
    .eg_tdata        (eg_tdata),
    .eg_tkeep        (eg_tkeep),
    .eg_tdest        (eg_tdest),
    .eg_tlast        (eg_tlast),
    .eg_tvalid       (eg_tvalid),
    .end_valid       (end_valid),
    .end_flow        (end_flow),
    .end_bytes       (end_bytes),
    .end_segments    (end_segments),
    .end_deficit     (end_deficit),
    .end_empty       (end_empty),
    .end_budget      (end_budget)
  );

  // apb bits 1:0 of the address and the upper half of the write data reach no register
  apb_bridge u_apb (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .core_rst_n    (core_rst_n),
    .paddr         (paddr[15:2]),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata[15:0]),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .init_done     (init_done),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  register_file u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .drop_oversize     (drop_oversize),
    .drop_malformed    (drop_malformed),
    .credit_free       (credit_free),
    .credit_overflow   (credit_overflow),
    .credit_limit      (credit_limit),
    .turn_budget       (turn_budget),
    .class_quantum     (class_quantum),
    .shaper_rate       (shaper_rate),
    .shaper_burst      (shaper_burst),
    .limit_write       (limit_write),
    .limit_carrier     (limit_carrier),
    .limit_delta       (limit_delta),
    .flow_request      (flow_request),
    .flow_write        (flow_write),
    .flow_select       (flow_select),
    .flow_write_quantum(flow_write_quantum),
    .flow_done         (flow_done),
    .flow_quantum      (flow_quantum),
    .flow_deficit      (flow_deficit),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_rvalid        (csr_rvalid),
    .csr_rdata         (csr_rdata)
  );

endmodule
