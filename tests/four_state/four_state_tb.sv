`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 8.695ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam int RESET_CYCLES = 4;
  localparam int INIT_TIMEOUT_PCLK = 1000;
  localparam int APB_TIMEOUT_PCLK = 200;
  localparam int TAIL_CYCLES = 32;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CREDIT_FREE = 16'h0030;
  localparam logic [15:0] REG_UNMAPPED = 16'h0FFC;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // every input known from the start
  logic [127:0] in_tdata = '0;
  logic [15:0] in_tkeep = '0;
  logic [9:0] in_tuser = '0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  logic dis_valid = 1'b0;
  logic [9:0] dis_flow = '0;
  logic [8:0] dis_count = '0;
  logic [3:0] eg_credit = '0;
  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;

  wire in_tready;
  wire dis_ready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire [1:0] eg_tdest;
  wire eg_tlast;
  wire eg_tvalid;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [4:0] scan_out;

  olot_tm u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pclk     (pclk),
    .presetn  (presetn),
    .in_tdata (in_tdata),
    .in_tkeep (in_tkeep),
    .in_tuser (in_tuser),
    .in_tlast (in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .dis_valid(dis_valid),
    .dis_flow (dis_flow),
    .dis_count(dis_count),
    .dis_ready(dis_ready),
    .eg_tdata (eg_tdata),
    .eg_tkeep (eg_tkeep),
    .eg_tdest (eg_tdest),
    .eg_tlast (eg_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_credit(eg_credit),
    .paddr    (paddr),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // control outputs of the top and of each partition boundary
  localparam int CORE_CONTROLS = 27;
  localparam int APB_CONTROLS = 2;

  wire [CORE_CONTROLS-1:0] core_controls = {
    in_tready, dis_ready, eg_tvalid,
    u_dut.u_slice0.enq_credit, u_dut.u_slice0.del_ready, u_dut.u_slice0.csr_rvalid,
    u_dut.u_slice0.seg_valid, u_dut.u_slice0.seg_turn_last, u_dut.u_slice0.evt_valid,
    u_dut.u_slice1.enq_credit, u_dut.u_slice1.del_ready, u_dut.u_slice1.csr_rvalid,
    u_dut.u_slice1.seg_valid, u_dut.u_slice1.seg_turn_last, u_dut.u_slice1.evt_valid,
    u_dut.u_slice2.enq_credit, u_dut.u_slice2.del_ready, u_dut.u_slice2.csr_rvalid,
    u_dut.u_slice2.seg_valid, u_dut.u_slice2.seg_turn_last, u_dut.u_slice2.evt_valid,
    u_dut.u_slice3.enq_credit, u_dut.u_slice3.del_ready, u_dut.u_slice3.csr_rvalid,
    u_dut.u_slice3.seg_valid, u_dut.u_slice3.seg_turn_last, u_dut.u_slice3.evt_valid
  };
  wire [APB_CONTROLS-1:0] apb_controls = {pready, pslverr};

  string core_names[CORE_CONTROLS];
  string apb_names[APB_CONTROLS] = '{"pready", "pslverr"};
  int core_unknown[CORE_CONTROLS];
  int apb_unknown[APB_CONTROLS];
  realtime core_first[CORE_CONTROLS];
  realtime apb_first[APB_CONTROLS];
  int core_samples = 0;
  int apb_samples = 0;

  // data outputs, which may be unknown while their valid is low; counted, not judged
  string data_names[6] = '{"eg_tdata", "eg_tkeep", "eg_tdest", "eg_tlast", "scan_out", "prdata"};
  int data_unknown[string];

  string slice_outputs[6] = '{"enq_credit", "del_ready", "csr_rvalid", "seg_valid", "seg_turn_last", "evt_valid"};

  initial begin
    core_names[0] = "in_tready";
    core_names[1] = "dis_ready";
    core_names[2] = "eg_tvalid";
    for (int slice = 0; slice < 4; slice++) begin
      foreach (slice_outputs[output_index]) begin
        core_names[3 + 6 * slice + output_index] = $sformatf("u_slice%0d.%s", slice, slice_outputs[output_index]);
      end
    end
    foreach (data_names[index]) begin
      data_unknown[data_names[index]] = 0;
    end
  end

  bit checking = 1'b0;
  realtime ready_rise[2] = '{0, 0};

  // Outputs come from registers on the rising edge, so each is sampled on the falling edge of its clock. The
  // concatenation puts the first name in the top bit.
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if ($isunknown(core_controls[CORE_CONTROLS - 1 - index])) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = $realtime;
          end
          core_unknown[index]++;
        end
      end
      if (in_tready === 1'b1 && ready_rise[0] == 0) begin
        ready_rise[0] = $realtime;
      end
      if (dis_ready === 1'b1 && ready_rise[1] == 0) begin
        ready_rise[1] = $realtime;
      end
      if ($isunknown(eg_tdata)) begin
        data_unknown["eg_tdata"]++;
      end
      if ($isunknown(eg_tkeep)) begin
        data_unknown["eg_tkeep"]++;
      end
      if ($isunknown(eg_tdest)) begin
        data_unknown["eg_tdest"]++;
      end
      if ($isunknown(eg_tlast)) begin
        data_unknown["eg_tlast"]++;
      end
      if ($isunknown(scan_out)) begin
        data_unknown["scan_out"]++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_samples++;
      for (int index = 0; index < APB_CONTROLS; index++) begin
        if ($isunknown(apb_controls[APB_CONTROLS - 1 - index])) begin
          if (apb_unknown[index] == 0) begin
            apb_first[index] = $realtime;
          end
          apb_unknown[index]++;
        end
      end
      if ($isunknown(prdata)) begin
        data_unknown["prdata"]++;
      end
    end
  end

  // resets, each for its minimum length with its clock running
  // A reset that is left out stays high from the start, as a bad input that the check must reject.
  bit core_released = 1'b0;
  bit apb_released = 1'b0;

  initial begin
`ifndef LEAVE_OUT_CORE_RESET
    rst_n = 1'b0;
`endif
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
`ifndef LEAVE_OUT_APB_RESET
    presetn = 1'b0;
`endif
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // judging starts after the first edge of each clock in reset
  initial begin
    fork
      @(posedge clk);
      @(posedge pclk);
    join
    checking = 1'b1;
  end

  // one APB access; inputs change a little after the rising edge
  task automatic apb_access(input logic [15:0] address, output logic [31:0] data, output logic error,
                            output bit timed_out);
    int waited = 0;
    @(posedge pclk);
    #1;
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_TIMEOUT_PCLK);
    data = prdata;
    error = pslverr;
    timed_out = pready !== 1'b1;
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    automatic logic [31:0] data;
    automatic logic error;
    automatic bit timed_out = 1'b0;
    automatic bit init_done = 1'b0;
    automatic int polls = 0;
    automatic int failed = 0;
    automatic realtime start;

    wait (core_released && apb_released);
    start = $realtime;

    // initialisation ends when STATUS bit 0 reads 1
    while (!init_done && !timed_out && $realtime - start < INIT_TIMEOUT_PCLK * PCLK_PERIOD) begin
      apb_access(REG_STATUS, data, error, timed_out);
      polls++;
      init_done = data[0] === 1'b1;
    end
    if (init_done) begin
      $display("FOUR_STATE initialisation ended %0.0f ns after reset, %0d STATUS reads", ($realtime - start) / 1ns,
               polls);
    end else begin
      failed++;
      $error("FOUR_STATE initialisation did not end within %0d pclk cycles (STATUS %b, APB timed out %0d)",
             INIT_TIMEOUT_PCLK, data[0], timed_out);
    end

    $display("FOUR_STATE in_tready first high at %0.1f ns, dis_ready at %0.1f ns (0: never)", ready_rise[0] / 1ns,
             ready_rise[1] / 1ns);

    // one core register and one unmapped address, so that pready and pslverr both pulse
    if (init_done) begin
      apb_access(REG_CREDIT_FREE, data, error, timed_out);
      $display("FOUR_STATE CREDIT_FREE read %0d, pslverr %b%s", data, error, timed_out ? ", timed out" : "");
      apb_access(REG_UNMAPPED, data, error, timed_out);
      $display("FOUR_STATE unmapped read %0d, pslverr %b%s", data, error, timed_out ? ", timed out" : "");
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    foreach (core_names[index]) begin
      if (core_unknown[index] == 0) begin
        $display("FOUR_STATE %s: known on all %0d clk samples", core_names[index], core_samples);
      end else begin
        failed++;
        $error("FOUR_STATE %s: unknown on %0d of %0d clk samples, first at %0.1f ns", core_names[index],
               core_unknown[index], core_samples, core_first[index] / 1ns);
      end
    end
    foreach (apb_names[index]) begin
      if (apb_unknown[index] == 0) begin
        $display("FOUR_STATE %s: known on all %0d pclk samples", apb_names[index], apb_samples);
      end else begin
        failed++;
        $error("FOUR_STATE %s: unknown on %0d of %0d pclk samples, first at %0.1f ns", apb_names[index],
               apb_unknown[index], apb_samples, apb_first[index] / 1ns);
      end
    end
    foreach (data_unknown[name]) begin
      $display("FOUR_STATE data output %s: unknown on %0d samples, not judged", name, data_unknown[name]);
    end

    if (failed == 0) begin
      $display("FOUR_STATE PASS at %0.0f ns", $realtime / 1ns);
    end else begin
      $display("FOUR_STATE FAIL %0d findings", failed);
    end
    $finish;
  end

endmodule
