`timescale 1ns / 1ps

module latency_tb;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real PCLK_PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [127:0] in_tdata = '0;
  logic [15:0] in_tkeep = '0;
  logic [9:0] in_tuser = '0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  wire in_tready;
  wire dis_ready;
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire [1:0] eg_tdest;
  wire eg_tlast;
  wire eg_tvalid;
  logic [3:0] eg_credit = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [4:0] scan_out;

  olot_tm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .dis_valid(1'b0),
    .dis_flow(10'd0),
    .dis_count(9'd0),
    .dis_ready(dis_ready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tdest(eg_tdest),
    .eg_tlast(eg_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_credit(eg_credit),
    .paddr(16'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // grants as seen at each slice's turn port, which the scheduler's grant register drives
  wire [3:0] grant = {dut.u_slice3.deq_valid, dut.u_slice2.deq_valid, dut.u_slice1.deq_valid,
                      dut.u_slice0.deq_valid};

  longint grant_cycle = -1;
  longint egress_cycle = -1;
  always @(posedge clk) begin
    if (grant != 4'b0000 && grant_cycle < 0) grant_cycle <= cycle;
    if (eg_tvalid && grant_cycle >= 0 && egress_cycle < 0) egress_cycle <= cycle;
  end

  // framer returns each segment's credit at once
  int beat_in_packet = 0;
  always @(posedge clk) begin
    eg_credit <= '0;
    if (eg_tvalid) begin
      if (beat_in_packet % 2 == 0) eg_credit[eg_tdest] <= 1'b1;
      beat_in_packet <= eg_tlast ? 0 : beat_in_packet + 1;
    end
  end

  // one packet of four beats at a time
  task automatic send_packet(int flow);
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      #0.5;
      in_tvalid = 1'b1;
      in_tdata = {4{32'(flow * 16 + beat)}};
      in_tkeep = 16'hFFFF;
      in_tuser = 10'(flow);
      in_tlast = (beat == 3);
      do @(posedge clk); while (!in_tready);
      #0.5;
      in_tvalid = 1'b0;
    end
  endtask

  initial begin
    int measured;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(5.0 * PCLK_PERIOD_NS + 0.3);
    presetn = 1'b1;
    #(3.3 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    repeat (700) @(posedge clk);
    measured = 0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        int flow;
        flow = (slice << 8) | (1 << 5) | (carrier << 3) | carrier;
        grant_cycle = -1;
        egress_cycle = -1;
        send_packet(flow);
        repeat (200) @(posedge clk);
        if (grant_cycle < 0 || egress_cycle < 0) begin
          $display("LATENCY_MISSING slice %0d carrier %0d", slice, carrier);
        end else begin
          $display("LATENCY slice %0d carrier %0d cycles %0d", slice, carrier, egress_cycle - grant_cycle);
          measured++;
        end
      end
    end
    $display("LATENCY_DONE %0d", measured);
    $finish;
  end

  initial begin
    #2.0e6;
    $display("LATENCY_TIMEOUT");
    $finish;
  end

endmodule
