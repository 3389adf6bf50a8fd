`timescale 1ns / 1ps

module olot_tm_tb;
  import olot_tm_model_pkg::*;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_DROP_OVERSIZE = 16'h0008;
  localparam logic [15:0] REG_DROP_MALFORMED = 16'h000C;
  localparam logic [15:0] REG_CREDIT_LIMIT = 16'h0010;
  localparam logic [15:0] REG_TURN_BUDGET = 16'h0020;
  localparam logic [15:0] REG_CREDIT_FREE = 16'h0030;
  localparam logic [15:0] REG_CREDIT_OVERFLOW = 16'h0040;
  localparam logic [15:0] REG_CLASS_QUANTUM = 16'h0100;
  localparam logic [15:0] REG_SHAPER_RATE = 16'h0180;
  localparam logic [15:0] REG_SHAPER_BURST = 16'h0200;
  localparam logic [15:0] REG_FLOW_SELECT = 16'h0400;
  localparam logic [15:0] REG_FLOW_QUANTUM = 16'h0404;
  localparam logic [15:0] REG_FLOW_DEFICIT = 16'h0408;
  localparam logic [15:0] REG_SLICE = 16'h1000;
  localparam int FLOW_LIMIT = 0;
  localparam int FREE_SEGMENTS = 1;
  localparam int ENQ_PACKETS = 2;
  localparam int DROP_PACKETS = 3;
  localparam int DEQ_PACKETS = 4;
  localparam int DEL_SEGMENTS = 5;

  localparam int INIT_CYCLES = 512;

  // clocks and resets
  real clk_period_ns = 8.695;
  real pclk_period_ns = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // ingress
  logic [127:0] in_tdata = '0;
  logic [15:0] in_tkeep = '0;
  logic [9:0] in_tuser = '0;
  logic in_tlast = 1'b0;
  logic in_tvalid = 1'b0;
  wire in_tready;

  // discard
  logic dis_valid = 1'b0;
  logic [9:0] dis_flow = '0;
  logic [8:0] dis_count = '0;
  wire dis_ready;

  // egress
  wire [127:0] eg_tdata;
  wire [15:0] eg_tkeep;
  wire [1:0] eg_tdest;
  wire eg_tlast;
  wire eg_tvalid;
  logic [3:0] eg_credit = '0;

  // apb
  logic [15:0] paddr = '0;
  logic apb_select = 1'b0;
  logic apb_enable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire psel = apb_select & presetn;
  wire penable = apb_enable & presetn;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  // scan, held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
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
    .dis_valid(dis_valid),
    .dis_flow(dis_flow),
    .dis_count(dis_count),
    .dis_ready(dis_ready),
    .eg_tdata(eg_tdata),
    .eg_tkeep(eg_tkeep),
    .eg_tdest(eg_tdest),
    .eg_tlast(eg_tlast),
    .eg_tvalid(eg_tvalid),
    .eg_credit(eg_credit),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  olot_model model;
  string test_name = "workload";
  int unsigned seed = 1;
  int scale = 100;
  longint cycle = 0;
  bit finished = 1'b0;

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #1.3;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(2.0 + (phase_seed % 17) * 0.53);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // cycles since the core reset was released

  int init_count = 0;
  int core_resets = 0;
  bit ready_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) init_count <= 0;
    else if (init_count < 1000000) init_count <= init_count + 1;
  end

  // ports stay closed from the first edge of a reset to the end of initialisation
  // The power-on reset is judged from its second edge. A simulation that starts with random register values may
  // find a synchronised reset already low, and then its flops take the reset at the first clock edge, not at once.
  int reset_edges = 0;
  always @(posedge clk) reset_edges <= rst_n ? 0 : reset_edges + 1;

  always @(posedge clk) begin
    if (model != null && !finished) begin
      if ((!rst_n && (reset_edges >= 1 || core_resets > 0)) || (rst_n && init_count < INIT_CYCLES)) begin
        if (in_tready === 1'b1) model.error($sformatf("in_tready high %0d cycles after the core reset", init_count));
        if (dis_ready === 1'b1) model.error($sformatf("dis_ready high %0d cycles after the core reset", init_count));
        if (eg_tvalid === 1'b1) model.error($sformatf("eg_tvalid high %0d cycles after the core reset", init_count));
      end
      if (!rst_n) ready_seen <= 1'b0;
      else if (in_tready === 1'b1) ready_seen <= 1'b1;
      if (rst_n && init_count == INIT_CYCLES + 100 && !ready_seen)
        model.error("in_tready still low 100 cycles after initialisation");
      if (in_tvalid !== 1'b1 && in_tvalid !== 1'b0) model.error("bench drove in_tvalid unknown");
      if (^{in_tready, dis_ready, eg_tvalid} === 1'bx && rst_n && init_count > 4)
        model.error("a control output of the core is unknown");
      if (model.errors > model.error_limit) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, model.errors);
        $finish;
      end
    end
  end

  // first transfers after a core reset: in_tready, dis_ready and credit open at the same edge
  int first_ready_count = -1;
  int first_dis_count = -1;
  bit first_probe = 1'b0;
  bit credit_probe = 1'b0;
  bit credit_probe_live = 1'b0;
  int credit_probe_edges[$];
  int credit_probe_pulses[$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_ready_count <= -1;
      first_dis_count <= -1;
    end else if (model != null) begin
      if (in_tready === 1'b1 && first_ready_count < 0) begin
        first_ready_count <= init_count;
        if (first_probe && in_tvalid !== 1'b1)
          model.error("probe: no ingress beat offered at the first edge with in_tready high");
      end
      if (dis_ready === 1'b1 && first_dis_count < 0) begin
        first_dis_count <= init_count;
        if (first_probe && dis_valid !== 1'b1)
          model.error("probe: no delete offered at the first edge with dis_ready high");
      end
    end
  end

  function automatic void credit_probe_count();
    if (credit_probe_live && eg_credit != 4'd0) begin
      credit_probe_edges.push_back(init_count);
      credit_probe_pulses.push_back($countones(eg_credit));
    end
  endfunction

  // credit pulses against the first edge with in_tready high
  // in_tready is high in the cycle after STATUS bit 0 becomes 1. A pulse sampled one edge before the first transfer
  // lies in that cycle and must count. One sampled two edges before lies in the last cycle of initialisation and must
  // not.
  task automatic first_transfers_check(string where);
    logic [31:0] overflow;
    int counted;
    int boundary;
    int ignored;
    counted = 0;
    boundary = 0;
    ignored = 0;
    if (first_ready_count < 0 || first_dis_count < 0) begin
      model.error($sformatf("%s: in_tready or dis_ready never rose after the core reset", where));
      return;
    end
    if (first_ready_count != first_dis_count)
      model.error($sformatf("%s: in_tready first high after %0d cycles, dis_ready after %0d", where,
                            first_ready_count, first_dis_count));
    foreach (credit_probe_edges[i]) begin
      if (credit_probe_edges[i] >= first_ready_count - 1) counted += credit_probe_pulses[i];
      else if (credit_probe_edges[i] == first_ready_count - 2) boundary += credit_probe_pulses[i];
      else ignored += credit_probe_pulses[i];
    end
    if (ignored == 0 || counted == 0) model.error($sformatf("%s: credit probe gave %0d pulses in initialisation and %0d after", where, ignored, counted));
    wait_core_ready();
    apb_read(REG_CREDIT_OVERFLOW, overflow);
    $display("%s: in_tready and dis_ready first high %0d and %0d cycles after the core reset; CREDIT_OVERFLOW %0d for %0d pulses after initialisation, %0d in its last cycle and %0d before",
             where, first_ready_count, first_dis_count, overflow, counted, boundary, ignored);
    if (overflow != counted)
      model.error($sformatf("%s: CREDIT_OVERFLOW %0d after %0d credit pulses from the end of initialisation (and %0d at its last cycle)",
                            where, overflow, counted, boundary));
    credit_overflow_expected = overflow;
  endtask

  // the power-on APB reset is judged from its second edge, as the core reset above
  int apb_reset_edges = 0;
  bit apb_power_on = 1'b1;
  always @(posedge pclk) apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
  always @(posedge presetn) apb_power_on <= 1'b0;

  // set when rst_n falls with pready high, for the next pclk edge only
  bit pready_at_core_reset = 1'b0;

  always @(posedge pclk) begin
    if (model != null && !finished) begin
      // core registers answer only once initialisation has ended, ID and STATUS at any time
      // Initialisation ends at the first clk edge with in_tready high. A pready already high when rst_n falls
      // cannot be taken back, so that access completes at the next pclk edge.
      if (psel && penable && pready === 1'b1 && paddr[15:3] != 13'd0 && !pready_at_core_reset &&
          (!rst_n || init_count < INIT_CYCLES || !ready_seen))
        model.error($sformatf("APB access to core register %h completed %0d cycles after the core reset", paddr,
                              rst_n ? init_count : 0));
      pready_at_core_reset <= 1'b0;
      if (!presetn && pready === 1'b1 && (apb_reset_edges >= 1 || !apb_power_on))
        model.error("pready high during the APB reset");
      if (presetn && (pready === 1'bx || pslverr === 1'bx) && psel) model.error("pready or pslverr unknown");
    end
  end

  // ingress driver (MAC model)

  int mac_queue[$];
  int mac_id = -1;
  int mac_beat = 0;
  int mac_beats = 0;
  int mac_gap_percent = 0;
  longint ingress_beats = 0;
  longint ingress_segments = 0;
  longint mac_first_accept = 0;
  longint ingress_held_cycles = 0;
  longint ingress_idle_cycles = 0;
  longint mac_last_accept = 0;

  // cycles in which segments complete at ingress and egress, while stamping is on
  bit stamping = 1'b0;
  longint ingress_stamps[$];
  longint egress_stamps[$];

  // one packet may stop for a while before one of its beats
  int mac_pause_id = -1;
  int mac_pause_beat = 0;
  int mac_pause_cycles = 0;
  int mac_pause_left = 0;

  function automatic void mac_flush();
    if (mac_id >= 0) begin
      model.packet_lost(mac_id);
      model.release_now(mac_id);
    end
    foreach (mac_queue[i]) begin
      model.packet_lost(mac_queue[i]);
      model.release_now(mac_queue[i]);
    end
    mac_queue.delete();
    mac_id = -1;
    mac_pause_id = -1;
    mac_pause_left = 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_tvalid <= 1'b0;
      if (model != null) mac_flush();
    end else if (model != null) begin
      bit moved;
      moved = in_tvalid && in_tready;
      if (in_tvalid && !in_tready) ingress_held_cycles++;
      if (!in_tvalid) ingress_idle_cycles++;
      if (moved) begin
        ingress_beats++;
        if (mac_beat % 2 == 1 || mac_beat == mac_beats - 1) begin
          ingress_segments++;
          if (stamping) ingress_stamps.push_back(cycle);
        end
        if (mac_beat == 0) mac_first_accept = cycle;
        mac_last_accept = cycle;
        if (mac_id == mac_pause_id && mac_beat + 1 == mac_pause_beat) mac_pause_left = mac_pause_cycles;
        if (mac_beat == mac_beats - 1) begin
          model.packet_done(mac_id, cycle);
          mac_id = -1;
        end else begin
          mac_beat++;
        end
      end
      if (!in_tvalid || moved) begin
        if (mac_id < 0 && mac_queue.size() > 0 && !model.chance(mac_gap_percent)) begin
          mac_id = mac_queue.pop_front();
          mac_beat = 0;
          mac_beats = model.packet_beats(mac_id);
        end
        if (mac_pause_left > 0) begin
          mac_pause_left--;
          in_tvalid <= 1'b0;
        end else if (mac_id >= 0 && (mac_beat == 0 || !model.chance(mac_gap_percent))) begin
          in_tvalid <= 1'b1;
          in_tdata <= model.beat_data(mac_id, mac_beat);
          in_tkeep <= model.beat_keep(mac_id, mac_beat);
          in_tlast <= (mac_beat == mac_beats - 1);
          in_tuser <= (mac_beat == 0) ? 10'(model.pkt_flow[mac_id]) : 10'(model.random());
        end else begin
          in_tvalid <= 1'b0;
          in_tdata <= {model.random(), model.random(), model.random(), model.random()};
          in_tkeep <= 16'(model.random());
          in_tlast <= model.random() % 2 == 1;
          in_tuser <= 10'(model.random());
        end
      end
    end
  end

  function automatic int send(int flow, int bytes, pkt_kind_t kind = PKT_GOOD, bit expect_drop = 0);
    int id;
    id = model.new_packet(flow, bytes, kind, expect_drop);
    mac_queue.push_back(id);
    return id;
  endfunction

  function automatic bit mac_idle();
    return mac_queue.size() == 0 && mac_id < 0;
  endfunction

  // traffic generator

  typedef enum int {SIZE_UNIFORM, SIZE_MIXED, SIZE_FIXED} size_mode_t;

  bit gen_on = 1'b0;
  int gen_flows[$];
  size_mode_t gen_size_mode = SIZE_MIXED;
  int gen_min_bytes = 1;
  int gen_max_bytes = MAX_PACKET_BYTES;
  int gen_flow_bytes[int];
  int gen_flow_segments[int];
  int gen_slice_limit = SLICE_SEGMENTS;
  int gen_carrier_limit[CARRIERS] = '{default: 1000000};
  int gen_ahead = 2;
  int gen_delete_permille = 0;
  longint gen_paused_until[int];

  function automatic int gen_size(int flow);
    int pick;
    if (gen_flow_bytes.exists(flow)) return gen_flow_bytes[flow];
    case (gen_size_mode)
      SIZE_FIXED: return gen_max_bytes;
      SIZE_UNIFORM: return model.range(gen_min_bytes, gen_max_bytes);
      default: begin
        pick = model.range(0, 99);
        if (pick < 5) return gen_min_bytes;
        if (pick < 10) return gen_max_bytes;
        if (pick < 30) return model.range(gen_min_bytes, 64);
        if (pick < 50) return model.range(65, 1024);
        return model.range(1025, gen_max_bytes);
      end
    endcase
  endfunction

  function automatic void gen_one();
    int flow;
    int bytes;
    int segments;
    for (int attempt = 0; attempt < 8; attempt++) begin
      flow = gen_flows[model.range(0, gen_flows.size() - 1)];
      bytes = gen_size(flow);
      segments = segments_of(bytes);
      if (!(gen_paused_until.exists(flow) && cycle < gen_paused_until[flow]) &&
          !(gen_flow_segments.exists(flow) && model.flow_segments(flow) >= gen_flow_segments[flow]) &&
          model.occupancy[flow_slice(flow)] + segments <= gen_slice_limit &&
          model.carrier_backlog[flow_carrier(flow)] + segments <= gen_carrier_limit[flow_carrier(flow)]) begin
        void'(send(flow, bytes));
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (model != null) begin
      model.tick(cycle);
      if (gen_on && rst_n && init_count > 8 && gen_flows.size() > 0) begin
        if (mac_queue.size() < gen_ahead) gen_one();
        // a deleted flow gets no new packet while the delete may still act
        if (gen_delete_permille > 0 && model.range(0, 999) < gen_delete_permille && dis_queue_flow.size() == 0) begin
          int flow;
          flow = gen_flows[model.range(0, gen_flows.size() - 1)];
          request_delete(flow, model.range(0, 300), 1'b0);
          gen_paused_until[flow] = cycle + model.delete_window + 100;
        end
      end
    end
  end

  // range delete driver

  int dis_queue_flow[$];
  int dis_queue_count[$];
  bit dis_queue_exact[$];
  int dis_current_flow;
  int dis_current_count;
  bit dis_current_exact;
  int dis_accepted = 0;
  longint dis_accept_cycle = 0;

  function automatic void request_delete(int flow, int count, bit exact);
    dis_queue_flow.push_back(flow);
    dis_queue_count.push_back(count);
    dis_queue_exact.push_back(exact);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dis_valid <= 1'b0;
      dis_queue_flow.delete();
      dis_queue_count.delete();
      dis_queue_exact.delete();
    end else if (model != null) begin
      bit moved;
      moved = dis_valid && dis_ready;
      if (moved) begin
        void'(model.delete_accepted(dis_current_flow, dis_current_count % 512, cycle, dis_current_exact));
        dis_accepted++;
        dis_accept_cycle = cycle;
      end
      if (!dis_valid || moved) begin
        if (dis_queue_flow.size() > 0) begin
          dis_current_flow = dis_queue_flow.pop_front();
          dis_current_count = dis_queue_count.pop_front();
          dis_current_exact = dis_queue_exact.pop_front();
          dis_valid <= 1'b1;
          dis_flow <= 10'(dis_current_flow);
          dis_count <= 9'(dis_current_count);
        end else begin
          dis_valid <= 1'b0;
          dis_flow <= 10'(model.random());
          dis_count <= 9'(model.random());
        end
      end
    end
  end

  // framer model with egress checks, buffer and credit return

  logic [127:0] eg_beats[CARRIERS][$];
  int eg_bytes[CARRIERS];
  int eg_packet_beat[CARRIERS];
  int second_beat_carrier = -1;
  int framer_occupancy[CARRIERS];
  int framer_limit[CARRIERS] = '{default: 256};
  longint framer_due[CARRIERS][$];
  longint framer_last_due[CARRIERS];
  int framer_latency[CARRIERS] = '{default: 12};
  int framer_interval[CARRIERS] = '{default: 1};
  bit framer_hold[CARRIERS] = '{default: 1'b0};
  int framer_extra[CARRIERS] = '{default: 0};
  longint egress_beats = 0;
  longint egress_segments = 0;
  longint egress_segments_carrier[CARRIERS];
  longint egress_first_beats[CARRIERS];
  longint egress_first_beat_cycle[CARRIERS];
  longint last_egress_cycle = 0;
  longint longest_egress_gap = 0;
  bit gap_tracking = 1'b0;

  function automatic void framer_reset();
    for (int c = 0; c < CARRIERS; c++) begin
      eg_beats[c].delete();
      eg_bytes[c] = 0;
      eg_packet_beat[c] = 0;
      framer_occupancy[c] = 0;
      framer_due[c].delete();
      framer_last_due[c] = 0;
      framer_extra[c] = 0;
    end
    second_beat_carrier = -1;
  endfunction

  function automatic bit keep_contiguous(logic [15:0] keep);
    return keep != 16'h0000 && ((keep + 16'h0001) & keep) == 16'h0000;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_credit <= '0;
      framer_reset();
      if (credit_probe) begin
        credit_probe_live = 1'b1;
        credit_probe_edges.delete();
        credit_probe_pulses.delete();
      end
    end else if (model != null) begin
      logic [3:0] pulses;
      credit_probe_count();
      if (second_beat_carrier >= 0 && !(eg_tvalid === 1'b1 && int'(eg_tdest) == second_beat_carrier))
        model.error($sformatf("carrier %0d: second beat of a segment not in the next cycle", second_beat_carrier));
      second_beat_carrier = -1;
      if (eg_tvalid === 1'b1) begin
        int c;
        c = int'(eg_tdest);
        egress_beats++;
        if (gap_tracking && cycle - last_egress_cycle > longest_egress_gap)
          longest_egress_gap = cycle - last_egress_cycle;
        last_egress_cycle = cycle;
        if (eg_tlast !== 1'b1 && eg_tkeep !== 16'hFFFF)
          model.error($sformatf("carrier %0d: eg_tkeep %h on a beat that is not the last", c, eg_tkeep));
        if (eg_tlast === 1'b1 && !keep_contiguous(eg_tkeep))
          model.error($sformatf("carrier %0d: eg_tkeep %h on the last beat", c, eg_tkeep));
        if (eg_packet_beat[c] % 2 == 0) begin
          if (framer_occupancy[c] >= framer_limit[c])
            model.error($sformatf("carrier %0d: segment sent with %0d segments in the framer's buffer of %0d",
                                  c, framer_occupancy[c], framer_limit[c]));
          framer_occupancy[c]++;
          framer_last_due[c] = (cycle + framer_latency[c] > framer_last_due[c] + framer_interval[c]) ?
              cycle + framer_latency[c] : framer_last_due[c] + framer_interval[c];
          framer_due[c].push_back(framer_last_due[c]);
        end
        if (eg_packet_beat[c] == 0) begin
          egress_first_beats[c]++;
          egress_first_beat_cycle[c] = cycle;
        end
        eg_beats[c].push_back(eg_tdata);
        eg_bytes[c] += $countones(eg_tkeep);
        if (eg_packet_beat[c] % 2 == 1 || eg_tlast === 1'b1) begin
          egress_segments++;
          egress_segments_carrier[c]++;
          if (stamping) egress_stamps.push_back(cycle);
        end else begin
          second_beat_carrier = c;
        end
        if (eg_tlast === 1'b1) begin
          if (eg_beats[c].size() > 128)
            model.error($sformatf("carrier %0d: packet of %0d beats", c, eg_beats[c].size()));
          model.packet_out(c, eg_beats[c], eg_bytes[c], cycle);
          eg_beats[c].delete();
          eg_bytes[c] = 0;
          eg_packet_beat[c] = 0;
        end else begin
          eg_packet_beat[c]++;
        end
      end
      for (int c = 0; c < CARRIERS; c++) begin
        pulses[c] = 1'b0;
        if (!framer_hold[c] && framer_due[c].size() > 0 && framer_due[c][0] <= cycle) begin
          void'(framer_due[c].pop_front());
          framer_occupancy[c]--;
          pulses[c] = 1'b1;
        end else if (framer_extra[c] > 0) begin
          framer_extra[c]--;
          pulses[c] = 1'b1;
        end
      end
      // one pulse a cycle on each carrier in turn, from the release until a few cycles after the ports open
      if (credit_probe_live) begin
        if (first_ready_count >= 0 && init_count > first_ready_count + 6) begin
          credit_probe = 1'b0;
          credit_probe_live = 1'b0;
          pulses = 4'd0;
        end else begin
          pulses = 4'd1 << (cycle % 4);
        end
      end
      eg_credit <= pulses;
    end
  end

  function automatic bit framer_empty();
    for (int c = 0; c < CARRIERS; c++)
      if (framer_occupancy[c] != 0 || eg_beats[c].size() != 0) return 0;
    return 1;
  endfunction

  function automatic void framer_speed(int latency, int interval);
    for (int c = 0; c < CARRIERS; c++) begin
      framer_latency[c] = latency;
      framer_interval[c] = interval;
    end
  endfunction

  // APB master

  int apb_timeout = 2000;
  real drive_delay_ns = 0.5;
  int apb_last_wait = 0;
  realtime apb_last_done = 0;
  bit apb_at_release = 1'b0;
  bit apb_back_to_back = 1'b0;
  realtime apb_release_time = 0;
  realtime apb_setup_time = 0;

  // inputs change a little after the edge, because Verilator runs a task's nonblocking assignments at once
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    if (apb_at_release) begin
      // setup phase driven during the APB reset, so the first pclk edge after release samples it
      apb_at_release = 1'b0;
      paddr = address;
      pwrite = write;
      pwdata = data;
      apb_select = 1'b1;
      apb_enable = 1'b0;
      wait (presetn === 1'b1);
      apb_release_time = $realtime;
    end else if (apb_back_to_back) begin
      // setup phase in the cycle right after the last access completed, with no idle cycle
      apb_back_to_back = 1'b0;
      paddr = address;
      pwrite = write;
      pwdata = data;
      apb_select = 1'b1;
      apb_enable = 1'b0;
    end else begin
      @(posedge pclk);
      #(drive_delay_ns);
      paddr = address;
      pwrite = write;
      pwdata = data;
      apb_select = 1'b1;
      apb_enable = 1'b0;
    end
    @(posedge pclk);
    apb_setup_time = $realtime;
    if (!presetn) begin
      #(drive_delay_ns);
      apb_select = 1'b0;
      aborted = 1'b1;
      return;
    end
    #(drive_delay_ns);
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        #(drive_delay_ns);
        apb_select = 1'b0;
        apb_enable = 1'b0;
        aborted = 1'b1;
        return;
      end
      waited++;
      if (pready === 1'b1) break;
      if (waited > apb_timeout) begin
        model.error($sformatf("APB access to %h: no pready after %0d pclk cycles", address, waited));
        #(drive_delay_ns);
        apb_select = 1'b0;
        apb_enable = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    read_data = prdata;
    error = pslverr;
    apb_last_wait = waited;
    apb_last_done = $realtime;
    if (waited < 2) model.error($sformatf("APB access to %h completed %0d cycle after its setup phase", address, waited));
    #(drive_delay_ns);
    apb_select = 1'b0;
    apb_enable = 1'b0;
    pwdata = model.random();
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (!aborted && error !== expect_error)
      model.error($sformatf("APB write %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (!aborted && error !== expect_error)
      model.error($sformatf("APB read %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) model.error($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [15:0] slice_reg(int slice, int register);
    return REG_SLICE + 16'(slice * 16'h100) + 16'(register * 4);
  endfunction

  // resets

  int credit_limit[CARRIERS] = '{default: 256};
  int turn_budget[CARRIERS] = '{default: 128};
  int credit_overflow_expected = 0;
  realtime core_release_time = 0;

  function automatic void shadow_reset();
    for (int c = 0; c < CARRIERS; c++) begin
      credit_limit[c] = 256;
      turn_budget[c] = 128;
      framer_limit[c] = 256;
    end
    credit_overflow_expected = 0;
  endfunction

  task automatic core_reset_assert();
    pready_at_core_reset = (pready === 1'b1);
    rst_n = 1'b0;
    core_resets++;
    gen_on = 1'b0;
    model.core_reset();
    mac_flush();
    shadow_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // rst_n alone at its minimum length, asserted offset_ns after a clk edge
  task automatic core_reset_pulse(real offset_ns);
    @(posedge clk);
    #(offset_ns);
    core_reset_assert();
    #(4.0 * clk_period_ns);
    core_reset_release();
  endtask

  // presetn alone at its minimum length
  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(4.0 * pclk_period_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
      if (status[0] === 1'b1 && init_count < INIT_CYCLES)
        model.error($sformatf("STATUS reads done %0d cycles after the core reset", init_count));
      if (status[0] === 1'b1 && first_ready_count < 0)
        model.error($sformatf("STATUS reads done %0d cycles after the core reset, before in_tready rose", init_count));
    end while (status[0] !== 1'b1 && polls < 400);
    if (status[0] !== 1'b1) model.error("STATUS never read initialisation done");
  endtask

  // helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int scaled(int count);
    return count * scale / 100;
  endfunction

  function automatic int make_flow(int slice, int upper, int carrier, int class_index);
    return (slice << 8) | (upper << 5) | (carrier << 3) | class_index;
  endfunction

  task automatic wait_mac_idle(int timeout = 100000);
    int waited;
    waited = 0;
    while (!mac_idle() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!mac_idle()) model.error("ingress did not take its packets");
  endtask

  task automatic wait_ingress_done(int ids[$], int timeout = 50000);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 1'b0;
      foreach (ids[i]) if (model.pkt_state[ids[i]] == PKT_PENDING) pending = 1'b1;
      if (pending) @(posedge clk);
      waited++;
    end while (pending && waited < timeout);
    if (pending) model.error("ingress did not take the test's packets");
  endtask

  // every packet owed has left and the framer has returned all credit
  task automatic wait_quiet(int timeout = 20000, int quiet_cycles = 300);
    int waited;
    waited = 0;
    gen_on = 1'b0;
    wait_mac_idle(timeout);
    while (waited < timeout) begin
      wait_cycles(32);
      waited += 32;
      if (mac_idle() && dis_queue_flow.size() == 0 && !dis_valid && model.outstanding() == 0 && framer_empty() &&
          cycle - last_egress_cycle > quiet_cycles)
        break;
    end
    if (waited >= timeout) begin
      model.error($sformatf("not drained after %0d cycles: %0d packets owed", timeout, model.outstanding()));
      model.report_outstanding(8);
    end
    for (int c = 0; c < CARRIERS; c++) begin
      waited = 0;
      while ((framer_due[c].size() > 0 || framer_occupancy[c] != 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      framer_limit[c] = credit_limit[c];
    end
    wait_cycles(16);
  endtask

  task automatic drain(int timeout = 30000);
    wait_quiet(timeout);
    model.finish_drain();
  endtask

  // a lower limit holds the framer to it only once the carrier is idle, since turns granted before the write keep
  // their reservations
  task automatic set_credit_limit(int carrier, int value);
    bit busy;
    busy = framer_occupancy[carrier] != 0 || model.carrier_backlog[carrier] != 0;
    if (value > framer_limit[carrier]) framer_limit[carrier] = value;
    apb_write(REG_CREDIT_LIMIT + 16'(4 * carrier), value);
    credit_limit[carrier] = value;
    wait_cycles(24);
    if (!busy) framer_limit[carrier] = value;
  endtask

  // a free credit under a maximum packet holds every grant of the carrier
  task automatic block_carrier(int carrier);
    set_credit_limit(carrier, 32);
  endtask

  task automatic unblock_carrier(int carrier);
    set_credit_limit(carrier, 256);
  endtask

  task automatic set_flow_quantum(int flow, int quantum);
    apb_write(REG_FLOW_SELECT, flow);
    apb_write(REG_FLOW_QUANTUM, quantum);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(slice_reg(s, ENQ_PACKETS), model.enq_packets[s] % 65536, $sformatf("%s: slice %0d ENQ_PACKETS", where, s));
      apb_expect(slice_reg(s, DEQ_PACKETS), model.deq_packets[s] % 65536, $sformatf("%s: slice %0d DEQ_PACKETS", where, s));
      apb_expect(slice_reg(s, DROP_PACKETS), model.drop_packets[s] % 65536, $sformatf("%s: slice %0d DROP_PACKETS", where, s));
      apb_expect(slice_reg(s, DEL_SEGMENTS), model.del_segments[s] % 65536, $sformatf("%s: slice %0d DEL_SEGMENTS", where, s));
      apb_expect(slice_reg(s, FREE_SEGMENTS), 256, $sformatf("%s: slice %0d FREE_SEGMENTS", where, s));
    end
    apb_expect(REG_DROP_OVERSIZE, model.drop_oversize % 65536, $sformatf("%s: DROP_OVERSIZE", where));
    apb_expect(REG_DROP_MALFORMED, model.drop_malformed % 65536, $sformatf("%s: DROP_MALFORMED", where));
    apb_expect(REG_CREDIT_OVERFLOW, credit_overflow_expected % 65536, $sformatf("%s: CREDIT_OVERFLOW", where));
    for (int c = 0; c < CARRIERS; c++)
      apb_expect(REG_CREDIT_FREE + 16'(4 * c), credit_limit[c], $sformatf("%s: CREDIT_FREE of carrier %0d", where, c));
  endtask

  task automatic measure_window(input int window, output real ingress_per_segment, output real egress_per_segment,
                                output longint start_cycle, output realtime start_time, output realtime end_time);
    longint ingress_start;
    longint egress_start;
    ingress_start = ingress_segments;
    egress_start = egress_segments;
    start_cycle = cycle;
    start_time = $realtime;
    wait_cycles(window);
    end_time = $realtime;
    ingress_per_segment = (ingress_segments == ingress_start) ? 1.0e6 : real'(window) / real'(ingress_segments - ingress_start);
    egress_per_segment = (egress_segments == egress_start) ? 1.0e6 : real'(window) / real'(egress_segments - egress_start);
  endtask

  function automatic bit listed(int list[$], int value);
    foreach (list[i]) if (list[i] == value) return 1;
    return 0;
  endfunction

  function automatic void workload_flows(int per_slice_carrier);
    int flow;
    gen_flows.delete();
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < CARRIERS; c++)
        for (int k = 0; k < per_slice_carrier; k++) begin
          do flow = make_flow(s, model.range(0, 7), c, model.range(0, 7));
          while (listed(gen_flows, flow));
          gen_flows.push_back(flow);
        end
  endfunction

  function automatic void gen_defaults();
    gen_on = 1'b0;
    gen_flows.delete();
    gen_flow_bytes.delete();
    gen_flow_segments.delete();
    gen_size_mode = SIZE_MIXED;
    gen_min_bytes = 1;
    gen_max_bytes = MAX_PACKET_BYTES;
    gen_slice_limit = SLICE_SEGMENTS;
    for (int c = 0; c < CARRIERS; c++) gen_carrier_limit[c] = 1000000;
    gen_delete_permille = 0;
    gen_paused_until.delete();
    gen_ahead = 2;
    mac_gap_percent = 0;
    framer_speed(12, 1);
  endfunction

  // 1. sustained workload

  task automatic test_workload();
    real ingress_per_segment;
    real egress_per_segment;
    longint start_cycle;
    realtime start_time;
    realtime end_time;
    longint held;
    longint idle;
    gen_defaults();
    workload_flows(2);
    gen_on = 1'b1;
    wait_cycles(scaled(3000));
    held = ingress_held_cycles;
    idle = ingress_idle_cycles;
    measure_window(scaled(24000), ingress_per_segment, egress_per_segment, start_cycle, start_time, end_time);
    $display("workload ingress: in_tready low for %0d cycles, held back by full buffers for %0d cycles",
             ingress_held_cycles - held, ingress_idle_cycles - idle);
    $display("workload window: cycles %0d to %0d", start_cycle, start_cycle + scaled(24000));
    $display("FIGURE workload_window_start_ns %0.1f", start_time);
    $display("FIGURE workload_window_end_ns %0.1f", end_time);
    $display("FIGURE ingress_cycles_per_segment %0.3f", ingress_per_segment);
    $display("FIGURE egress_cycles_per_segment %0.3f", egress_per_segment);
    for (int c = 0; c < CARRIERS; c++)
      $display("workload carrier %0d: %0d segments, %0d bytes", c, egress_segments_carrier[c], model.carrier_sent_bytes[c]);
    drain();
    check_counters("workload");
  endtask

  // 2. core reset alone in mid-traffic

  task automatic test_reset_core();
    for (int round = 0; round < 5; round++) begin
      int quiet_flow;
      longint egress_before;
      gen_defaults();
      workload_flows(1);
      if (round == 4) begin
        gen_size_mode = SIZE_FIXED;
        gen_max_bytes = 64;
        gen_ahead = 4;
      end else begin
        gen_delete_permille = 3;
      end
      apb_write(REG_CLASS_QUANTUM + 16'(4 * 5), 32'h123);
      apb_write(REG_CLASS_QUANTUM + 16'(4 * 6), 32'h345);
      apb_write(REG_TURN_BUDGET + 16'(4 * 2), 200);
      gen_on = 1'b1;
      wait_cycles(model.range(1500, 2500));

      // round 0 cuts an ingress packet, round 1 an egress packet, round 4 turns of small packets on every carrier
      for (int waited = 0; waited < 20000; waited++) begin
        if (round == 0 && mac_id >= 0 && mac_beat > 2 && mac_beat < mac_beats - 2) break;
        if (round == 1 && eg_beats[0].size() + eg_beats[1].size() + eg_beats[2].size() + eg_beats[3].size() > 2)
          break;
        if (round == 4 && eg_tvalid === 1'b1) break;
        if (round == 2 || round == 3) break;
        @(posedge clk);
      end

      // rounds 2 and 3 cut a range delete of a backlogged flow while it walks the flow
      if (round == 2 || round == 3) begin
        int accepted;
        int flow;
        flow = gen_flows[model.range(0, gen_flows.size() - 1)];
        for (int waited = 0; waited < 2000 && model.flow_segments(flow) < 8; waited++) @(posedge clk);
        accepted = dis_accepted;
        request_delete(flow, model.range(4, 256), 1'b0);
        gen_paused_until[flow] = cycle + 100000;
        for (int waited = 0; waited < 200 && dis_accepted == accepted; waited++) @(posedge clk);
        if (dis_accepted == accepted) model.error("delete before the core reset not accepted");
        wait_cycles(model.range(1, 12));
      end

      // an APB access in progress when rst_n falls completes after initialisation
      access_done = 1'b0;
      fork
        begin
          logic [31:0] data;
          if (round == 4) begin
            // ID and STATUS answer through the reset and initialisation, ahead of a held core write
            apb_expect(REG_ID, 32'h4F4C_0001, "ID read across the core reset");
            apb_expect(REG_STATUS, 0, "STATUS read during initialisation");
            local_done_time = $realtime;
            apb_write(REG_CLASS_QUANTUM + 16'(4 * 6), 32'h567);
          end else if (round >= 2) begin
            apb_write(REG_CLASS_QUANTUM + 16'(4 * 6), 32'h567);
          end else begin
            apb_read(REG_CLASS_QUANTUM + 16'(4 * 5), data);
            if (data !== 32'd2048)
              model.error($sformatf("read in progress at the core reset returned %h, expected the reset value 800", data));
          end
          access_done_time = $realtime;
          access_done = 1'b1;
        end
      join_none
      repeat (1 + round % 3) @(posedge pclk);

      // the last round runs with the reset synchronisers bypassed by test_mode, which changes nothing else
      if (round == 3) test_mode = 1'b1;
      first_probe = (round != 4);
      credit_probe = 1'b1;
      core_reset_pulse(model.range(1, 7) * clk_period_ns / 8.0);

      // ports are held from the first cycle after release
      egress_before = egress_beats;
      if (round != 4) begin
        quiet_flow = make_flow(3, 7, 3, 7);
        void'(send(gen_flows[0], model.range(17, 200)));
        void'(send(gen_flows[1], model.range(1, 16)));
        request_delete(quiet_flow, 5, 1'b1);
      end
      for (int waited = 0; waited < INIT_CYCLES + 300 && credit_probe; waited++) @(posedge clk);
      first_probe = 1'b0;
      if (credit_probe) model.error("credit probe still running after initialisation");
      wait (access_done);
      if (access_done_time < core_release_time + INIT_CYCLES * clk_period_ns)
        model.error($sformatf("APB access in progress at the core reset completed %0.1f ns after release",
                              access_done_time - core_release_time));
      if (round == 4 && local_done_time > core_release_time + INIT_CYCLES * clk_period_ns)
        model.error($sformatf("ID and STATUS held until %0.1f ns after the core reset", local_done_time - core_release_time));
      first_transfers_check($sformatf("reset_core round %0d", round));
      apb_expect(REG_TURN_BUDGET + 16'(4 * 2), 128, "TURN_BUDGET after core reset");
      apb_expect(REG_CLASS_QUANTUM + 16'(4 * 6), round >= 2 ? 32'h567 : 32'd2048,
                 round >= 2 ? "CLASS_QUANTUM written during core reset" : "CLASS_QUANTUM after core reset");

      // turns cut by the reset are lost with their packets, and no word leaves until new traffic
      if (round == 4) begin
        wait_cycles(300);
        if (egress_beats != egress_before)
          model.error($sformatf("%0d egress beats after a core reset with no new traffic", egress_beats - egress_before));
      end
      // the packets sent at the release hold credit until the framer returns it
      wait_quiet();
      apb_expect(REG_CREDIT_OVERFLOW, credit_overflow_expected, "CREDIT_OVERFLOW after credit pulses from the release");
      for (int c = 0; c < CARRIERS; c++)
        apb_expect(REG_CREDIT_FREE + 16'(4 * c), 256, "CREDIT_FREE after credit pulses during initialisation");
      gen_on = 1'b1;
      wait_cycles(scaled(2500));
      drain();
      check_counters($sformatf("reset_core round %0d", round));
      test_mode = 1'b0;
    end
    core_reset_register_cuts();
  endtask

  // rst_n in each clk cycle of a core register access, from the setup phase to past its undisturbed end
  // A read is made of a value written before the reset, so that an answer from before the reset and one from after
  // initialisation differ. The ports-closed check fails an access that completes in between.
  task automatic core_reset_register_cuts();
    logic [15:0] addresses[2];
    logic [31:0] reset_values[2];
    logic [31:0] written_values[2];
    string names[2];
    int early;
    // element by element, since Verilator zeroes the function calls of an assignment pattern to a fixed array
    addresses[0] = REG_TURN_BUDGET + 16'(4 * 3);
    addresses[1] = slice_reg(3, FLOW_LIMIT);
    names = '{"TURN_BUDGET[3]", "FLOW_LIMIT of slice 3"};
    reset_values = '{128, 256};
    written_values = '{89, 300};
    gen_defaults();
    early = 0;
    foreach (addresses[r]) begin
      for (int operation = 0; operation < 2; operation++) begin
        for (int cut = 0; cut <= 30; cut++) begin
          logic [31:0] data;
          logic [31:0] value;
          logic [31:0] expected;
          bit access_error;
          bit access_aborted;
          bit answered_before;
          realtime assert_time;
          realtime ready_time;
          realtime done_time;
          bit high_at_assert;
          if (operation == 1) apb_write(addresses[r], written_values[r]);

          access_done = 1'b0;
          fork
            begin
              apb_access(operation == 0, addresses[r], written_values[r], data, access_error, access_aborted);
              access_done_time = apb_last_done;
              access_done = 1'b1;
            end
          join_none
          wait (apb_select === 1'b1);
          if (cut > 0) begin
            repeat (cut) @(posedge clk);
            #(model.range(1, 7) * clk_period_ns / 8.0);
          end
          assert_time = $realtime;
          high_at_assert = (pready === 1'b1);
          core_reset_assert();
          #(4.0 * clk_period_ns);
          core_reset_release();

          // initialisation ends at the first clk edge with in_tready high
          for (int waited = 0; waited < INIT_CYCLES + 300 && in_tready !== 1'b1; waited++) @(posedge clk);
          ready_time = $realtime;
          wait (access_done);
          done_time = access_done_time;
          if (access_aborted) begin
            model.error($sformatf("%s of %s with rst_n in clk cycle %0d did not complete",
                                  operation == 0 ? "write" : "read", names[r], cut));
            continue;
          end

          // an access answered before the reset, or whose pready was high when rst_n fell, keeps that answer
          answered_before = (done_time < assert_time) || (high_at_assert && done_time <= assert_time + pclk_period_ns);
          if (answered_before) early++;
          if (model.verbose > 0)
            $display("reset_core: rst_n in clk cycle %0d of a %s of %s, pready %b then, completed %0.1f ns after the assertion, %0.1f ns after initialisation",
                     cut, operation == 0 ? "write" : "read", names[r], high_at_assert, done_time - assert_time,
                     done_time - ready_time);
          if (access_error)
            model.error($sformatf("%s of %s with rst_n in clk cycle %0d: pslverr", operation == 0 ? "write" : "read",
                                  names[r], cut));
          if (operation == 1) begin
            expected = answered_before ? written_values[r] : reset_values[r];
            if (data !== expected)
              model.error($sformatf("read of %s with rst_n in clk cycle %0d returned %h, expected %h", names[r], cut,
                                    data, expected));
          end
          expected = (operation == 0 && !answered_before) ? written_values[r] : reset_values[r];
          apb_read(addresses[r], value);
          if (value !== expected)
            model.error($sformatf("%s reads %h after a %s with rst_n in clk cycle %0d, expected %h", names[r], value,
                                  operation == 0 ? "write" : "read", cut, expected));
          if (value !== reset_values[r]) apb_write(addresses[r], reset_values[r]);
        end
      end
    end
    $display("reset_core: %0d accesses to TURN_BUDGET[3] and FLOW_LIMIT of slice 3 cut by rst_n, %0d answered before it",
             4 * 31, early);
  endtask

  // 3. APB reset alone in each pclk cycle of a core access

  logic [31:0] quantum_shadow[32];
  bit access_done = 1'b0;
  realtime access_done_time = 0;
  realtime local_done_time = 0;
  bit release_done = 1'b0;

  task automatic test_reset_apb();
    int duration;
    logic [31:0] value;
    bit error;
    bit aborted;
    realtime start;
    gen_defaults();
    workload_flows(1);
    mac_gap_percent = 20;
    gen_delete_permille = 2;
    gen_on = 1'b1;
    for (int q = 0; q < 32; q++) begin
      quantum_shadow[q] = 32'd2048;
    end

    // length of an undisturbed core access
    @(posedge pclk);
    start = $realtime;
    apb_write(REG_CLASS_QUANTUM, 32'd2048);
    duration = int'(($realtime - start) / pclk_period_ns);
    $display("reset_apb: a core register access takes %0d pclk cycles", duration);

    for (int offset = 0; offset <= duration + 1; offset++) begin
      for (int operation = 0; operation < 2; operation++) begin
        int target;
        int other;
        logic [31:0] written;
        target = (2 * offset + operation) % 32;
        other = (target + 7) % 32;
        written = 32'(model.range(1, 4095));
        access_done = 1'b0;
        fork
          begin
            logic [31:0] data;
            bit access_error;
            bit access_aborted;
            apb_access(operation == 0, REG_CLASS_QUANTUM + 16'(4 * target), written, data, access_error, access_aborted);
            if (!access_aborted && operation == 1 && data !== quantum_shadow[target])
              model.error($sformatf("read completed before the APB reset returned %h, expected %h", data,
                                    quantum_shadow[target]));
            access_done = 1'b1;
          end
        join_none
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #(model.range(1, 9) * pclk_period_ns / 10.0);
        presetn = 1'b0;

        // a write whose setup phase is sampled at the first pclk edge after release
        quantum_shadow[other] = 32'(model.range(1, 4095));
        release_done = 1'b0;
        fork
          begin
            wait (access_done);
            apb_at_release = 1'b1;
            apb_write(REG_CLASS_QUANTUM + 16'(4 * other), quantum_shadow[other]);
            release_done = 1'b1;
          end
        join_none
        #(4.0 * pclk_period_ns);
        presetn = 1'b1;
        if (model.verbose > 0)
          $display("reset_apb: presetn low in cycle %0d of an access, released at %0.1f ns", offset, $realtime);
        wait (release_done);
        if (apb_setup_time - apb_release_time > pclk_period_ns)
          model.error($sformatf("setup phase %0.1f ns after the APB reset", apb_setup_time - apb_release_time));

        // reads that would show stale data
        apb_expect(REG_CLASS_QUANTUM + 16'(4 * other), quantum_shadow[other], "CLASS_QUANTUM written just after the APB reset");
        apb_read(REG_CLASS_QUANTUM + 16'(4 * target), value);
        if (operation == 0) begin
          if (value !== quantum_shadow[target] && value !== written)
            model.error($sformatf("abandoned write to CLASS_QUANTUM %0d left %h, expected %h or %h", target, value,
                                  quantum_shadow[target], written));
        end else if (value !== quantum_shadow[target]) begin
          model.error($sformatf("CLASS_QUANTUM %0d reads %h after an abandoned read, expected %h", target, value,
                                quantum_shadow[target]));
        end
        quantum_shadow[target] = value;
        apb_write(REG_SHAPER_BURST + 16'(4 * target), 32'(1000 + offset));
        apb_expect(REG_SHAPER_BURST + 16'(4 * target), 32'(1000 + offset), "SHAPER_BURST after the APB reset");
        apb_expect(REG_CLASS_QUANTUM + 16'(4 * other), quantum_shadow[other], "CLASS_QUANTUM after the APB reset");
        apb_expect(REG_ID, 32'h4F4C_0001, "ID after the APB reset");
      end
    end
    for (int q = 0; q < 32; q++) apb_write(REG_SHAPER_BURST + 16'(4 * q), 4096);
    drain();
    check_counters("reset_apb");
    apb_reset_register_cuts();
  endtask

  // presetn in each pclk cycle of an access to a register of every slice, a top register and FLOW_QUANTUM
  // A hung access is reported after 600 pclk cycles, and every core access after it would hang as well, so the
  // sweep stops there.
  task automatic apb_reset_register_cuts();
    logic [15:0] addresses[SLICES + 2];
    logic [31:0] highest[SLICES + 2];
    logic [31:0] lowest[SLICES + 2];
    logic [31:0] reset_values[SLICES + 2];
    string names[SLICES + 2];
    int flow;
    int cuts;
    bit hung;
    for (int s = 0; s < SLICES; s++) begin
      addresses[s] = slice_reg(s, FLOW_LIMIT);
      names[s] = $sformatf("FLOW_LIMIT of slice %0d", s);
      lowest[s] = 257;
      highest[s] = 511;
      reset_values[s] = 256;
    end
    addresses[SLICES] = REG_TURN_BUDGET;
    names[SLICES] = "TURN_BUDGET[0]";
    lowest[SLICES] = 64;
    highest[SLICES] = 255;
    reset_values[SLICES] = 128;
    addresses[SLICES + 1] = REG_FLOW_QUANTUM;
    names[SLICES + 1] = "FLOW_QUANTUM";
    lowest[SLICES + 1] = 1;
    highest[SLICES + 1] = 255;
    reset_values[SLICES + 1] = 128;
    flow = make_flow(2, 5, 1, 3);
    apb_write(REG_FLOW_SELECT, flow);
    apb_timeout = 600;
    cuts = 0;
    hung = 1'b0;

    foreach (addresses[r]) begin
      logic [31:0] held;
      logic [31:0] value;
      int duration;
      realtime start;

      // length of an undisturbed access to this register
      @(posedge pclk);
      start = $realtime;
      apb_read(addresses[r], held);
      duration = int'(($realtime - start) / pclk_period_ns);
      if (held !== reset_values[r]) model.error($sformatf("%s reads %h before the APB reset sweep", names[r], held));

      for (int offset = 0; offset <= duration + 1 && !hung; offset++) begin
        for (int operation = 0; operation < 2 && !hung; operation++) begin
          logic [31:0] written;
          bit error;
          bit aborted;
          do written = 32'(model.range(lowest[r], highest[r]));
          while (written == held);
          access_done = 1'b0;
          fork
            begin
              logic [31:0] data;
              bit access_error;
              bit access_aborted;
              apb_access(operation == 0, addresses[r], written, data, access_error, access_aborted);
              if (!access_aborted && operation == 1 && data !== held)
                model.error($sformatf("read of %s completed before the APB reset returned %h, expected %h", names[r],
                                      data, held));
              access_done = 1'b1;
            end
          join_none
          @(posedge pclk);
          repeat (offset) @(posedge pclk);
          #(model.range(1, 9) * pclk_period_ns / 10.0);
          apb_reset_pulse();
          wait (access_done);
          cuts++;

          // the next core access completes
          apb_access(1'b0, REG_TURN_BUDGET + 16'(4 * 3), '0, value, error, aborted);
          if (aborted) begin
            model.error($sformatf("no core access completes after presetn in pclk cycle %0d of a %s of %s (%h)",
                                  offset, operation == 0 ? "write" : "read", names[r], addresses[r]));
            hung = 1'b1;
            break;
          end
          if (value !== turn_budget[3])
            model.error($sformatf("TURN_BUDGET[3] reads %h after an APB reset, expected %h", value, turn_budget[3]));
          if (addresses[r] == REG_FLOW_QUANTUM) apb_expect(REG_FLOW_SELECT, flow, "FLOW_SELECT after an APB reset");

          // the old or the new value
          apb_read(addresses[r], value);
          if (operation == 0 && value !== held && value !== written)
            model.error($sformatf("write of %s cut by presetn in pclk cycle %0d left %h, expected %h or %h", names[r],
                                  offset, value, held, written));
          if (operation == 1 && value !== held)
            model.error($sformatf("%s reads %h after a read cut by presetn in pclk cycle %0d, expected %h", names[r],
                                  value, offset, held));
          held = value;
        end
      end
      if (hung) break;
      apb_write(addresses[r], reset_values[r]);
    end
    if (!hung) apb_write(REG_FLOW_SELECT, 0);
    apb_timeout = 2000;
    $display("reset_apb: %0d accesses to slice and top registers cut by presetn", cuts);
  endtask

  // 4. both resets together from a random state

  task automatic test_reset_both();
    for (int round = 0; round < 4; round++) begin
      int written_queues[$];
      int written_flows[$];
      int quiet_flow;
      gen_defaults();
      workload_flows(1);
      gen_size_mode = (round % 2 == 0) ? SIZE_MIXED : SIZE_UNIFORM;
      mac_gap_percent = model.range(0, 30);
      gen_delete_permille = model.range(0, 3);
      framer_speed(model.range(4, 60), model.range(1, 4));
      gen_on = 1'b1;

      // configuration away from its reset values
      for (int q = 0; q < 4; q++) begin
        written_queues.push_back(model.range(0, 31));
        written_flows.push_back(gen_flows[model.range(0, gen_flows.size() - 1)]);
        apb_write(REG_CLASS_QUANTUM + 16'(4 * written_queues[q]), model.range(64, 4095));
        apb_write(REG_SHAPER_RATE + 16'(4 * written_queues[q]), model.range(1, 65535));
        apb_write(REG_SHAPER_BURST + 16'(4 * written_queues[q]), model.range(1, 65535));
        set_flow_quantum(written_flows[q], model.range(1, 255));
      end
      for (int c = 0; c < CARRIERS; c++) begin
        set_credit_limit(c, model.range(257, 1023));
        apb_write(REG_TURN_BUDGET + 16'(4 * c), model.range(64, 255));
      end
      wait_cycles(model.range(300, scaled(2500)));

      // both together at their minimum length, at a phase of each clock that changes from round to round
      @(posedge clk);
      #(clk_period_ns * (0.1 + 0.2 * round));
      first_probe = 1'b1;
      credit_probe = 1'b1;
      core_reset_assert();
      presetn = 1'b0;
      fork
        begin
          #(4.0 * clk_period_ns);
          core_reset_release();

          // the MAC and the discard port offer a transfer from the release on
          gen_defaults();
          workload_flows(1);
          quiet_flow = make_flow(3, 7, 3, 7);
          void'(send(gen_flows[0], model.range(1, 2048)));
          request_delete(quiet_flow, 5, 1'b1);
        end
        begin
          #(4.0 * pclk_period_ns);
          presetn = 1'b1;
        end
        begin
          apb_at_release = 1'b1;
          apb_expect(REG_CLASS_QUANTUM + 16'(4 * 31), 2048, "CLASS_QUANTUM read from the first pclk edge after both resets");
          if (apb_setup_time - apb_release_time > pclk_period_ns)
            model.error($sformatf("setup phase %0.1f ns after the APB reset", apb_setup_time - apb_release_time));
        end
      join
      for (int waited = 0; waited < INIT_CYCLES + 300 && credit_probe; waited++) @(posedge clk);
      first_probe = 1'b0;
      if (credit_probe) model.error("credit probe still running after initialisation");
      first_transfers_check($sformatf("reset_both round %0d", round));
      wait_core_ready();

      // reset values
      for (int c = 0; c < CARRIERS; c++) begin
        apb_expect(REG_CREDIT_LIMIT + 16'(4 * c), 256, "CREDIT_LIMIT after both resets");
        apb_expect(REG_TURN_BUDGET + 16'(4 * c), 128, "TURN_BUDGET after both resets");
      end
      foreach (written_queues[q]) begin
        apb_expect(REG_CLASS_QUANTUM + 16'(4 * written_queues[q]), 2048, "CLASS_QUANTUM after both resets");
        apb_expect(REG_SHAPER_RATE + 16'(4 * written_queues[q]), 0, "SHAPER_RATE after both resets");
        apb_expect(REG_SHAPER_BURST + 16'(4 * written_queues[q]), 4096, "SHAPER_BURST after both resets");
      end
      foreach (written_flows[q]) begin
        apb_write(REG_FLOW_SELECT, written_flows[q]);
        apb_expect(REG_FLOW_QUANTUM, 128, "FLOW_QUANTUM after both resets");
        apb_expect(REG_FLOW_DEFICIT, 0, "FLOW_DEFICIT after both resets");
      end
      for (int s = 0; s < SLICES; s++) apb_expect(slice_reg(s, FLOW_LIMIT), 256, "FLOW_LIMIT after both resets");
      gen_on = 1'b1;
      wait_cycles(scaled(1500));
      drain();
      check_counters($sformatf("reset_both round %0d", round));
    end
  endtask

  // a lone packet in an idle block, on each slice and carrier
  // The bench does not see the grant. A lone packet takes 28 cycles from its last beat in to its first beat out,
  // of which the grant-to-egress latency measurement gives 8, so 20 come before the grant and the bound of 9 allows 29.
  localparam int LONE_TO_GRANT = 20;
  localparam int GRANT_TO_EGRESS_MAX = 9;

  task automatic check_lone_latency();
    // the first grant of each class waits for the class round robin
    for (int carrier = 0; carrier < CARRIERS; carrier++) void'(send(make_flow(0, 2, carrier, carrier), 64));
    wait_quiet(2000, 40);

    for (int slice = 0; slice < SLICES; slice++)
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        int ids[$];
        longint first_beats;
        longint latency;
        first_beats = egress_first_beats[carrier];
        ids = '{send(make_flow(slice, 1, carrier, carrier), 64)};
        wait_ingress_done(ids);
        for (int waited = 0; waited < 500 && egress_first_beats[carrier] == first_beats; waited++) @(posedge clk);
        latency = egress_first_beat_cycle[carrier] - model.pkt_done_cycle[ids[0]];
        $display("lone packet: slice %0d carrier %0d, last beat in to first beat out %0d cycles", slice, carrier, latency);
        if (egress_first_beats[carrier] == first_beats || latency > LONE_TO_GRANT + GRANT_TO_EGRESS_MAX)
          model.error($sformatf("slice %0d carrier %0d: a lone packet took %0d cycles from its last beat in to egress, over %0d",
                                slice, carrier, latency, LONE_TO_GRANT + GRANT_TO_EGRESS_MAX));
        wait_quiet(2000, 40);
      end
  endtask

  // 5. carrier order with a carrier short of credit, and an emptied flow's turn

  task automatic test_carrier_order();
    int flow_g;
    int flow_f;
    gen_defaults();
    check_lone_latency();
    gen_flows = '{make_flow(0, 0, 0, 2), make_flow(0, 7, 0, 0), make_flow(1, 0, 0, 5), make_flow(1, 3, 0, 1),
                  make_flow(0, 0, 1, 4), make_flow(0, 5, 1, 7)};
    set_credit_limit(1, 130);
    framer_latency[1] = 40;
    framer_interval[1] = 24;
    gen_carrier_limit[1] = 160;
    gen_on = 1'b1;
    wait_cycles(scaled(9000));
    wait_quiet();
    set_credit_limit(1, 256);
    framer_speed(12, 1);

    // carrier 0 served by slice 0 alone while the other carriers fill the egress, so slice 0 runs out of merge credit
    gen_defaults();
    gen_flows = '{make_flow(0, 1, 0, 1), make_flow(0, 2, 0, 2), make_flow(1, 1, 1, 3), make_flow(2, 1, 2, 4),
                  make_flow(3, 1, 3, 5), make_flow(1, 2, 1, 6), make_flow(2, 2, 2, 7), make_flow(3, 2, 3, 0)};
    gen_size_mode = SIZE_UNIFORM;
    gen_min_bytes = 512;
    gen_max_bytes = 2048;
    gen_on = 1'b1;
    wait_cycles(scaled(5000));
    wait_quiet();

    // each slice short of merge credit with packets that end in a single beat
    // the other slices fill the egress, so the slice waits on merge credit; an 80-byte packet is two two-beat
    // segments and a one-beat one, so some credits return alone while a two-beat segment waits to be read
    for (int slice = 0; slice < SLICES; slice++) begin
      int ids[$];
      for (int carrier = 0; carrier < CARRIERS; carrier++) block_carrier(carrier);
      for (int k = 0; k < 12; k++) ids.push_back(send(make_flow(slice, 3 + k % 2, 0, 1), 80));
      for (int other = 1; other < SLICES; other++)
        for (int k = 0; k < 2; k++) ids.push_back(send(make_flow((slice + other) % SLICES, 3, other, 1), 2048));
      wait_ingress_done(ids);
      for (int carrier = 1; carrier < CARRIERS; carrier++) unblock_carrier(carrier);
      unblock_carrier(0);
      wait_quiet();
    end

    // a turn granted to a flow emptied by delete while the carrier has another turn
    // the slice is otherwise idle, so the delete acts within 100 cycles
    model.delete_window = 100;
    flow_g = make_flow(2, 0, 2, 2);
    for (int round = 0; round < 16; round++) begin
      flow_f = (round % 2 == 0) ? make_flow(3, 1, 2, 4) : make_flow(2, 6, 2, 4);
      block_carrier(2);
      void'(send(flow_g, 2048));
      void'(send(flow_g, 2048));
      void'(send(flow_f, 256));
      void'(send(flow_f, 200));
      wait_mac_idle();
      wait_cycles(200);
      unblock_carrier(2);
      wait_cycles(round * 5);
      request_delete(flow_f, 256, 1'b0);
      wait_cycles(150);
      void'(send(flow_f, 128));
      void'(send(flow_g, 96));
      wait_quiet(6000);
    end
    model.delete_window = 1000;
    drain();
    check_counters("carrier_order");
  endtask

  // 6. line rate into one slice

  // window edges of a contended slice (OLOT-TM specification, Slots)
  localparam int CONTENDED_EDGE_CYCLES = 8;

  task automatic test_line_rate();
    real per_beat[2];
    real contended_in;
    real contended_out;
    gen_defaults();

    // into an idle slice
    for (int round = 0; round < 2; round++) begin
      int flow;
      longint beats_before;
      longint first;
      flow = make_flow(round == 0 ? 0 : 3, 2, round, 3);
      block_carrier(round);
      beats_before = ingress_beats;
      void'(send(flow, 2048));
      void'(send(flow, 2048));
      void'(send(flow, 2048));
      for (int waited = 0; waited < 5000 && ingress_beats == beats_before; waited++) @(posedge clk);
      first = mac_first_accept;
      wait_mac_idle();
      per_beat[round] = real'(mac_last_accept - first + 1) / 384.0;
      $display("line_rate: slice %0d took %0d cycles for 384 beats", flow_slice(flow), mac_last_accept - first + 1);
      unblock_carrier(round);
      wait_quiet();
    end
    $display("FIGURE line_rate_idle_cycles_per_beat %0.3f", per_beat[0] > per_beat[1] ? per_beat[0] : per_beat[1]);
    contended_in = 0.0;
    contended_out = 0.0;

    // a slice receiving maximum packets at line rate while it serves backlogged turns
    // The slice returns a turn's segments at its turn end, so the turns of the two carriers are kept half a packet
    // apart: the stored packet has sent half its segments when the first packet arrives. Each turn then holds at most
    // one packet, and the buffer holds at most three packets. The first packet takes the enqueue lead, and the
    // staging words still queued when it ends at the port take theirs after it, so the window starts after the
    // second packet and times the next four, with the egress over the same window.
    for (int slice = 0; slice < SLICES; slice += 3) begin
      int ids[$];
      longint egress_start;
      longint window_start;
      longint window_end;
      longint took;
      longint sent;
      block_carrier(0);
      ids = '{send(make_flow(slice, 1, 0, 4), 2048)};
      wait_ingress_done(ids);
      wait_cycles(100);
      egress_start = egress_segments;
      unblock_carrier(0);
      for (int waited = 0; waited < 2000 && egress_segments - egress_start < 32; waited++) @(posedge clk);
      if (egress_segments - egress_start < 32) model.error($sformatf("slice %0d did not send its stored packet", slice));
      ingress_stamps.delete();
      egress_stamps.delete();
      stamping = 1'b1;
      ids.delete();
      for (int k = 0; k < 6; k++) ids.push_back(send(make_flow(slice, 2 + k, 1 - k % 2, 4), 2048));
      wait_ingress_done(ids);
      stamping = 1'b0;
      window_start = ingress_stamps[2 * 64 - 1];
      window_end = ingress_stamps[6 * 64 - 1];
      took = window_end - window_start;
      sent = 0;
      foreach (egress_stamps[i]) if (egress_stamps[i] > window_start && egress_stamps[i] <= window_end) sent++;
      $display("line_rate: slice %0d took 256 segments in %0d cycles and sent %0d segments in the same window",
               slice, took, sent);
      if (real'(took) / 256.0 > contended_in) contended_in = real'(took) / 256.0;
      if (sent == 0 || real'(took) / real'(sent) > contended_out) contended_out = (sent == 0) ? 1.0e6 : real'(took) / real'(sent);
      if (took > 4 * 256 + CONTENDED_EDGE_CYCLES)
        model.error($sformatf("slice %0d took 256 segments in %0d cycles, over 4 cycles a segment and %0d cycles",
                              slice, took, CONTENDED_EDGE_CYCLES));
      if (took > 4 * sent + CONTENDED_EDGE_CYCLES)
        model.error($sformatf("slice %0d sent %0d segments in %0d cycles, under one in 4 cycles after %0d cycles",
                              slice, sent, took, CONTENDED_EDGE_CYCLES));
      wait_quiet();
    end
    $display("FIGURE line_rate_contended_ingress_cycles_per_segment %0.3f", contended_in);
    $display("FIGURE line_rate_contended_egress_cycles_per_segment %0.3f", contended_out);

    // a stored packet is not held back for longer than the enqueue lead of 64 slots by packets arriving behind it
    for (int slice = 0; slice < SLICES; slice++) begin
      int ids[$];
      longint first_beats;
      longint stored_cycle;
      int carrier;
      carrier = slice;
      first_beats = egress_first_beats[carrier];
      ids = '{send(make_flow(slice, 5, carrier, 0), 2048)};
      for (int k = 1; k < 4; k++) void'(send(make_flow(slice, 5 + k % 3, (carrier + k) % CARRIERS, k), 2048));
      wait_ingress_done(ids);
      stored_cycle = model.pkt_done_cycle[ids[0]];
      for (int waited = 0; waited < 2000 && egress_first_beats[carrier] == first_beats; waited++) @(posedge clk);
      $display("line_rate: slice %0d sent the first beat of a stored packet %0d cycles after its last beat came in",
               slice, egress_first_beat_cycle[carrier] - stored_cycle);
      if (egress_first_beats[carrier] == first_beats || egress_first_beat_cycle[carrier] - stored_cycle > 200)
        model.error($sformatf("slice %0d held a stored packet back for %0d cycles behind arriving packets", slice,
                              egress_first_beat_cycle[carrier] - stored_cycle));
      wait_quiet();
    end

    // into each slice in turn while that slice has backlogged turns
    begin
      longint window_total;
      longint ingress_total;
      longint egress_total;
      longint worst_gap;
      longint backlog_idle;
      window_total = 0;
      backlog_idle = 0;
      ingress_total = 0;
      egress_total = 0;
      worst_gap = 0;
      gen_size_mode = SIZE_FIXED;
      gen_max_bytes = 2048;
      for (int slice = 0; slice < SLICES; slice++) begin
        longint ingress_start;
        longint egress_start;
        longint idle_start;
        gen_flows = '{make_flow(slice, 0, 0, 1), make_flow(slice, 1, 1, 2), make_flow(slice, 2, 2, 3),
                      make_flow(slice, 3, 3, 4), make_flow(slice, 4, 0, 5)};
        gen_on = 1'b1;
        wait_cycles(scaled(800));
        longest_egress_gap = 0;
        last_egress_cycle = cycle;
        gap_tracking = 1'b1;
        ingress_start = ingress_segments;
        egress_start = egress_segments;
        idle_start = ingress_idle_cycles;
        wait_cycles(scaled(2500));
        backlog_idle += ingress_idle_cycles - idle_start;
        gap_tracking = 1'b0;
        $display("line_rate: slice %0d with backlogged turns took %0d and sent %0d segments in %0d cycles", slice,
                 ingress_segments - ingress_start, egress_segments - egress_start, scaled(2500));
        window_total += scaled(2500);
        ingress_total += ingress_segments - ingress_start;
        egress_total += egress_segments - egress_start;
        if (longest_egress_gap > worst_gap) worst_gap = longest_egress_gap;
        if (longest_egress_gap > 300)
          model.error($sformatf("dequeue of receiving slice %0d stalled for %0d cycles", slice, longest_egress_gap));
        wait_quiet();
      end
      $display("FIGURE line_rate_backlog_ingress_cycles_per_segment %0.3f", real'(window_total) / real'(ingress_total));
      $display("FIGURE line_rate_backlog_egress_cycles_per_segment %0.3f", real'(window_total) / real'(egress_total));
      $display("FIGURE line_rate_backlog_longest_egress_gap %0d", worst_gap);
      // The lead may stand anywhere from 0 to 64 at the window edges. Ingress keeps its bound of 4.4 cycles,
      // because the generator holds packets back while a slice is nearly full, so ingress does not offer a beat in
      // every cycle of the windows.
      $display("line_rate: ingress idle for %0d cycles in the windows of the receiving slices", backlog_idle);
      if (real'(window_total) / real'(ingress_total) > 4.4)
        model.error($sformatf("receiving slices with backlogged turns took %0d segments in %0d cycles",
                              ingress_total, window_total));
      if (window_total > 4 * egress_total + SLICES * (CONTENDED_EDGE_CYCLES + 4 * 32))
        model.error($sformatf("receiving slices with backlogged turns sent %0d segments in %0d cycles",
                              egress_total, window_total));
    end
    drain();
    check_counters("line_rate");
  endtask

  // 7. 64-byte packets on four slices and two carriers, with quanta of one packet and then of a quarter packet

  // quanta below one packet (OLOT-TM specification, Quanta below one packet)
  localparam real SMALL_QUANTUM_EGRESS_MAX = 15.25;

  task automatic test_small_packets();
    real ingress_per_segment;
    real egress_per_segment;
    longint start_cycle;
    realtime start_time;
    realtime end_time;
    gen_defaults();
    for (int s = 0; s < SLICES; s++)
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < 2; k++) gen_flows.push_back(make_flow(s, k + 2 * c, c, model.range(0, 7)));
    foreach (gen_flows[i]) set_flow_quantum(gen_flows[i], 4);
    gen_size_mode = SIZE_FIXED;
    gen_max_bytes = 64;
    gen_ahead = 4;
    gen_on = 1'b1;
    wait_cycles(scaled(2000));
    measure_window(scaled(10000), ingress_per_segment, egress_per_segment, start_cycle, start_time, end_time);
    $display("FIGURE packet_rate_ingress_cycles_per_segment %0.3f", ingress_per_segment);
    $display("FIGURE packet_rate_egress_cycles_per_segment %0.3f", egress_per_segment);
    wait_quiet();

    // a quantum of 16 bytes
    foreach (gen_flows[i]) set_flow_quantum(gen_flows[i], 1);
    gen_on = 1'b1;
    wait_cycles(scaled(2000));
    measure_window(scaled(6000), ingress_per_segment, egress_per_segment, start_cycle, start_time, end_time);
    $display("FIGURE small_quantum_ingress_cycles_per_segment %0.3f", ingress_per_segment);
    $display("FIGURE small_quantum_egress_cycles_per_segment %0.3f", egress_per_segment);
    if (egress_per_segment > SMALL_QUANTUM_EGRESS_MAX)
      model.error($sformatf("quantum of 16 bytes with 64-byte packets: %0.3f cycles a segment out, over %0.3f",
                            egress_per_segment, SMALL_QUANTUM_EGRESS_MAX));
    gen_ahead = 2;
    drain();
    check_counters("small_packets");
  endtask

  // 8. activation during a one-flow class's turn, and enqueue with dequeue on one flow

  task automatic test_list_race();
    int flow_f;
    int flow_x;
    gen_defaults();
    flow_f = make_flow(0, 0, 1, 5);
    flow_x = make_flow(1, 1, 1, 5);
    for (int delay = 0; delay < 48; delay++) begin
      longint first_beats;
      int waited;
      first_beats = egress_first_beats[1];
      void'(send(flow_f, 320));
      waited = 0;
      while (egress_first_beats[1] == first_beats && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(delay);
      void'(send(delay % 2 == 0 ? flow_x : flow_f, model.range(1, 96)));
      wait_quiet(4000, 40);
    end

    // back-to-back enqueue and dequeue on one flow
    gen_flows = '{make_flow(2, 5, 0, 1)};
    set_flow_quantum(gen_flows[0], 1);
    gen_size_mode = SIZE_UNIFORM;
    gen_min_bytes = 1;
    gen_max_bytes = 64;
    gen_on = 1'b1;
    wait_cycles(scaled(3000));
    set_flow_quantum(gen_flows[0], 128);
    gen_flows.push_back(make_flow(2, 7, 0, 1));
    gen_max_bytes = 160;
    wait_cycles(scaled(3000));

    // quantum, shaper, budget and credit limit writes while the flows' turns run on carrier 0
    // A FLOW_QUANTUM write meets the turn end's deficit write on the same flow memory word, so it is read back
    // at once. The scoreboard checks that the turns in progress send their packets whole and in order, and the
    // drain that every turn end returned the budget reserved at its own grant.
    for (int k = 0; k < 36; k++) begin
      int flow;
      int value;
      flow = gen_flows[k % 2];
      wait_cycles(model.range(1, 40));
      case (k % 6)
        0: begin
          value = model.range(1, 255);
          set_flow_quantum(flow, value);
          apb_expect(REG_FLOW_QUANTUM, value, "FLOW_QUANTUM written during the flow's turns");
        end
        1: apb_write(REG_CLASS_QUANTUM + 16'(4 * (flow & 31)), model.range(64, 4095));
        2: apb_write(REG_SHAPER_RATE + 16'(4 * (flow & 31)), model.range(256, 4096));
        3: apb_write(REG_SHAPER_BURST + 16'(4 * (flow & 31)), model.range(1024, 8192));
        4: apb_write(REG_TURN_BUDGET, model.range(64, 255));
        default: set_credit_limit(0, model.range(100, 600));
      endcase
    end
    apb_write(REG_TURN_BUDGET, 128);
    set_credit_limit(0, 256);
    apb_write(REG_SHAPER_RATE + 16'(4 * (gen_flows[0] & 31)), 0);
    apb_write(REG_SHAPER_BURST + 16'(4 * (gen_flows[0] & 31)), 4096);
    apb_write(REG_CLASS_QUANTUM + 16'(4 * (gen_flows[0] & 31)), 2048);
    wait_quiet();
    foreach (gen_flows[i]) begin
      set_flow_quantum(gen_flows[i], 128);
      apb_expect(REG_FLOW_DEFICIT, 0, "FLOW_DEFICIT after quantum writes during turns and an empty end");
    end

    // one flow in each slice, drained as its packets arrive, with deletes beside
    gen_defaults();
    gen_flows = '{make_flow(0, 6, 0, 2), make_flow(1, 6, 1, 3), make_flow(2, 6, 2, 4), make_flow(3, 6, 3, 5)};
    foreach (gen_flows[i]) set_flow_quantum(gen_flows[i], 2);
    gen_size_mode = SIZE_UNIFORM;
    gen_min_bytes = 1;
    gen_max_bytes = 96;
    mac_gap_percent = 15;
    model.delete_window = 300;
    gen_delete_permille = 1;
    gen_on = 1'b1;
    wait_cycles(scaled(4000));
    drain();
    model.delete_window = 1000;
    foreach (gen_flows[i]) set_flow_quantum(gen_flows[i], 128);
    check_counters("list_race");
  endtask

  // 9. range delete

  task automatic test_delete();
    int flow_x;
    int flow_f;
    int flow_y;
    int flow_p;
    logic [31:0] value;
    gen_defaults();
    flow_x = make_flow(0, 0, 2, 0);
    flow_f = make_flow(1, 0, 2, 0);
    flow_y = make_flow(2, 0, 2, 0);

    // a listed flow emptied by delete, then given a packet again, while other carriers flow
    for (int round = 0; round < 2; round++) begin
      int ids[$];
      block_carrier(2);
      gen_flows = '{make_flow(0, 5, 0, 2), make_flow(1, 6, 1, 3), make_flow(2, 7, 3, 4), make_flow(3, 1, 0, 6)};
      gen_on = 1'b1;
      ids = '{send(flow_x, 300), send(flow_f, 500), send(flow_y, 100), send(flow_x, 64), send(flow_f, 1000),
              send(flow_y, 2048)};
      wait_ingress_done(ids);
      wait_cycles(300);
      request_delete(flow_f, 256, 1'b1);
      wait_cycles(40);
      if (round == 0) begin
        ids = '{send(flow_f, 700)};
        wait_ingress_done(ids);
      end
      wait_cycles(100);
      unblock_carrier(2);
      wait_cycles(1500);
      wait_quiet();
      if (round == 1) begin
        void'(send(flow_f, 77));
        wait_quiet();
      end
    end
    gen_flows.delete();

    // a delete covers the oldest segments up to the end of their packet
    flow_p = make_flow(3, 2, 3, 6);
    for (int round = 0; round < 4; round++) begin
      int counts[4];
      counts = '{4, 0, 11, 300};
      block_carrier(3);
      void'(send(flow_p, 96));
      void'(send(flow_p, 160));
      void'(send(flow_p, 64));
      void'(send(flow_p, 128));
      void'(send(flow_p, 33));
      wait_mac_idle();
      wait_cycles(300);
      request_delete(flow_p, counts[round], 1'b1);
      wait_cycles(60);
      apb_read(slice_reg(3, FREE_SEGMENTS), value);
      if (value !== 256 - model.flow_segments(flow_p))
        model.error($sformatf("FREE_SEGMENTS %0d after a delete of %0d, expected %0d", value, counts[round],
                              256 - model.flow_segments(flow_p)));
      unblock_carrier(3);
      wait_quiet();
    end

    // a packet still arriving is not part of the flow
    for (int round = 0; round < 3; round++) begin
      int ids[$];
      block_carrier(3);
      ids = '{send(flow_p, 300), send(flow_p, 64)};
      wait_ingress_done(ids);
      wait_cycles(200);
      void'(send(flow_p, 2048));
      for (int waited = 0; waited < 2000 && !(mac_id >= 0 && mac_beat == 8 + 40 * round); waited++) @(posedge clk);
      request_delete(flow_p, 256, 1'b1);
      wait_mac_idle();
      wait_cycles(100);
      unblock_carrier(3);
      wait_quiet();
    end

    // delete of a flow in a turn
    for (int round = 0; round < 12; round++) begin
      longint first_beats;
      block_carrier(3);
      for (int k = 0; k < 4; k++) void'(send(flow_p, 1024 - 100 * (round % 3)));
      wait_mac_idle();
      wait_cycles(200);
      first_beats = egress_first_beats[3];
      unblock_carrier(3);
      for (int waited = 0; waited < 5000 && egress_first_beats[3] == first_beats; waited++) @(posedge clk);
      if (egress_first_beats[3] == first_beats) model.error("no egress after the carrier was released");
      wait_cycles(round * 6);
      request_delete(flow_p, (round % 4 == 0) ? 20 : 256, 1'b0);
      wait_quiet();
    end

    // deletes of a quiet flow while its slice dequeues and links packets of other flows
    begin
      int flow_q;
      int counts[8];
      counts = '{1, 300, 5, 256, 37, 300, 12, 300};
      flow_q = make_flow(1, 3, 2, 5);
      block_carrier(2);
      gen_flows = '{make_flow(1, 4, 0, 1), make_flow(1, 5, 1, 2), make_flow(1, 6, 3, 3)};
      gen_size_mode = SIZE_UNIFORM;
      gen_min_bytes = 1;
      gen_max_bytes = 256;
      gen_slice_limit = 150;
      gen_on = 1'b1;
      foreach (counts[round]) begin
        int ids[$];
        ids = '{send(flow_q, model.range(1, 200)), send(flow_q, 32), send(flow_q, model.range(33, 700)),
                send(flow_q, 1), send(flow_q, model.range(100, 400))};
        wait_ingress_done(ids);
        wait_cycles(30);
        request_delete(flow_q, counts[round], 1'b1);
        wait_cycles(model.range(60, 120));
      end
      gen_on = 1'b0;
      unblock_carrier(2);
      wait_quiet();
      gen_defaults();
    end

    // a partial delete whose walk ends as an empty turn of the same slice asks for its turn end, while the slice
    // stores a long packet; one held credit times the empty turn, and the delay between the two is varied
    begin
      int flow_d;
      int flow_e;
      int flow_x;
      int flow_s;
      flow_d = make_flow(0, 3, 2, 5);
      flow_e = make_flow(0, 2, 1, 4);
      flow_x = make_flow(1, 2, 1, 0);
      flow_s = make_flow(0, 4, 3, 1);
      block_carrier(2);
      set_credit_limit(1, 64);
      framer_hold[1] = 1'b1;
      void'(send(flow_d, 100));
      void'(send(flow_d, 64));
      for (int round = 0; round < 32; round++) begin
        int ids[$];
        int delay;
        delay = (round / 2) % 4 - 1;

        // the turn of flow x leaves 63 segments of credit to carrier 1, one short of a maximum packet
        ids = '{send(flow_x, 16), send(flow_d, 32)};
        wait_ingress_done(ids);
        wait_cycles(60);
        ids = '{send(flow_e, 40)};
        wait_ingress_done(ids);
        wait_cycles(30);
        request_delete(flow_e, 256, 1'b1);
        wait_cycles(60);

        // the slots of the packet being stored set the phase of the walk's reads, so it starts in either cycle of a slot
        void'(send(flow_s, 2048));
        wait_cycles(60 + round % 2);
        if (delay < 0) begin
          request_delete(flow_d, 1, 1'b1);
          wait_cycles(-delay);
          framer_hold[1] = 1'b0;
        end else begin
          framer_hold[1] = 1'b0;
          wait_cycles(delay);
          request_delete(flow_d, 1, 1'b1);
        end
        wait_cycles(100);
        framer_hold[1] = 1'b1;
        wait_mac_idle();
      end
      framer_hold[1] = 1'b0;
      unblock_carrier(2);
      set_credit_limit(1, 256);
      wait_quiet();
    end

    // a packet linked to a flow whose empty turn waits for seg_go, deleted before that turn is current
    begin
      int flow_g;
      int flow_e;
      flow_g = make_flow(2, 4, 2, 3);
      flow_e = make_flow(3, 4, 2, 3);
      set_flow_quantum(flow_g, 0);
      for (int round = 0; round < 4; round++) begin
        int ids[$];
        longint first_beats;
        block_carrier(2);
        ids = '{send(flow_g, 2048), send(flow_g, 2048), send(flow_e, 100)};
        wait_ingress_done(ids);
        wait_cycles(40);
        request_delete(flow_e, 256, 1'b1);
        wait_cycles(100);
        first_beats = egress_first_beats[2];
        unblock_carrier(2);
        for (int waited = 0; waited < 3000 && egress_first_beats[2] == first_beats; waited++) @(posedge clk);
        wait_cycles(20 + 10 * round);
        ids = '{send(flow_e, model.range(1, 300))};
        wait_ingress_done(ids);
        wait_cycles(20);
        request_delete(flow_e, 256, 1'b1);
        wait_quiet();

        // the empty turn took the flow off its class queue, so a new packet lists it again
        void'(send(flow_e, 64));
        wait_quiet();
      end
      set_flow_quantum(flow_g, 128);
    end

    // a delete of a flow whose turn has ended, on each carrier
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      int flow_t;
      int ids[$];
      flow_t = make_flow(carrier, 7, carrier, 4);
      void'(send(flow_t, 200));
      wait_quiet();
      block_carrier(carrier);
      ids = '{send(flow_t, 300)};
      wait_ingress_done(ids);
      wait_cycles(30);
      request_delete(flow_t, 256, 1'b1);
      wait_quiet();
      unblock_carrier(carrier);
    end

    // a delete of one segment while the packet in service leaves slowly beside turns of the other carriers
    begin
      int flow_v;
      int ids[$];
      longint first_beats;
      flow_v = make_flow(2, 7, 3, 2);
      block_carrier(3);
      ids = '{send(flow_v, 2048), send(flow_v, 2000)};
      wait_ingress_done(ids);
      gen_flows = '{make_flow(2, 5, 0, 4), make_flow(2, 5, 1, 4), make_flow(2, 5, 2, 4)};
      gen_size_mode = SIZE_FIXED;
      gen_max_bytes = 2048;
      gen_slice_limit = 220;
      gen_on = 1'b1;
      wait_cycles(300);
      first_beats = egress_first_beats[3];
      unblock_carrier(3);
      for (int waited = 0; waited < 3000 && egress_first_beats[3] == first_beats; waited++) @(posedge clk);
      wait_cycles(16);
      request_delete(flow_v, 1, 1'b0);
      wait_cycles(1500);
      wait_quiet();
      gen_defaults();
    end

    // deletes at swept delays after a flow's last packet is accepted, so that some meet its turn as it starts
    // The delete may act before the turn reads the flow or after, and either outcome is legal. The scoreboard fails a
    // packet sent twice or sent after a delete skipped it, and the counters must then account for every segment.
    begin
      int flow_r;
      int flow_o;
      flow_r = make_flow(1, 6, 0, 6);
      flow_o = make_flow(1, 7, 1, 6);
      model.delete_window = 200;
      for (int round = 0; round < 64; round++) begin
        int ids[$];
        ids = '{send(flow_r, model.range(1, 96)), send(flow_o, model.range(33, 300)), send(flow_r, model.range(1, 64)),
                send(flow_r, model.range(1, 64))};
        wait_ingress_done(ids);
        wait_cycles(round % 32);
        request_delete(flow_r, 1 + round % 4, 1'b0);
        wait_quiet(4000, 40);
        wait_cycles(200);
      end
      drain();
      model.delete_window = 1000;
      check_counters("delete at the start of a turn");
    end

    // deletes under traffic
    workload_flows(1);
    gen_delete_permille = 4;
    gen_on = 1'b1;
    wait_cycles(scaled(6000));
    drain();
    check_counters("delete");
  endtask

  // 10. oversize and malformed packets, drops in the slice, a starved carrier, credit overflow

  task automatic test_oversize();
    int flow_a;
    int flow_b;
    int held;
    int limit_sizes[6];
    int held_carriers[2];
    logic [31:0] value;
    limit_sizes = '{8, 8, 8, 4, 2, 1};
    held_carriers = '{1, 3};
    gen_defaults();

    // dropped by the segmenter, in every slice, between good packets of the same slice
    for (int slice = 0; slice < SLICES; slice++) begin
      flow_a = make_flow(slice, 1, slice, 1);
      flow_b = make_flow(slice, 2, (slice + 1) % CARRIERS, 2);
      void'(send(flow_a, 2048));
      void'(send(flow_b, 2049, PKT_OVERSIZE));
      void'(send(flow_a, 100));
      void'(send(flow_b, 3000, PKT_OVERSIZE));
      void'(send(flow_a, 2047));
      void'(send(flow_b, 80, PKT_BAD_MIDDLE_KEEP));
      void'(send(flow_a, 1));
      void'(send(flow_b, 33, PKT_BAD_LAST_GAP));
      void'(send(flow_b, 16, PKT_BAD_LAST_GAP));
      void'(send(flow_a, 48));
      void'(send(flow_b, 1, PKT_BAD_LAST_ZERO));
      void'(send(flow_b, 500, PKT_BAD_LAST_ZERO));
      void'(send(flow_b, 1500, PKT_BAD_MIDDLE_KEEP));
      void'(send(flow_a, 17));
      void'(send(flow_b, 2064, PKT_OVERSIZE));
      void'(send(flow_b, 40, PKT_BAD_MIDDLE_KEEP));
      void'(send(flow_a, 2048));
    end
    wait_quiet();
    apb_expect(REG_DROP_OVERSIZE, model.drop_oversize, "DROP_OVERSIZE");
    apb_expect(REG_DROP_MALFORMED, model.drop_malformed, "DROP_MALFORMED");

    // over FLOW_LIMIT, then out of free segments, in every slice, with the carrier held so that nothing leaves
    block_carrier(1);
    for (int slice = 0; slice < SLICES; slice++) begin
      int used;
      int sizes[7];
      apb_write(slice_reg(slice, FLOW_LIMIT), 20);
      held = 0;
      foreach (limit_sizes[i]) begin
        void'(send(make_flow(slice, 0, 1, 2), 32 * limit_sizes[i], PKT_GOOD, held + limit_sizes[i] > 20));
        if (held + limit_sizes[i] <= 20) held += limit_sizes[i];
      end
      wait_mac_idle();
      wait_cycles(150);
      apb_expect(slice_reg(slice, FREE_SEGMENTS), 256 - held, "FREE_SEGMENTS with a flow at FLOW_LIMIT");
      apb_write(slice_reg(slice, FLOW_LIMIT), 256);

      // the fourth packet runs out of segments part way through
      used = held;
      sizes = '{64, 64, 64, 64, 30, 14, 1};
      foreach (sizes[k]) begin
        void'(send(make_flow(slice, 1 + k % 3, 1, 3 + k % 4), 32 * sizes[k] - k, PKT_GOOD, used + sizes[k] > 256));
        if (used + sizes[k] <= 256) used += sizes[k];
      end
      wait_mac_idle();
      wait_cycles(150);
      apb_expect(slice_reg(slice, FREE_SEGMENTS), 256 - used, "FREE_SEGMENTS with the free list exhausted");
    end
    unblock_carrier(1);
    wait_quiet();

    // bad packets that run out of segments in the slice first, then a full slice left idle
    block_carrier(2);
    for (int slice = 0; slice < SLICES; slice++) begin
      int stored[$];
      for (int k = 0; k < 3; k++) stored.push_back(send(make_flow(slice, 2, 2, k), 2048));
      stored.push_back(send(make_flow(slice, 2, 2, 3), 44 * 32));
      wait_ingress_done(stored);
      wait_cycles(150);
      apb_expect(slice_reg(slice, FREE_SEGMENTS), 20, "FREE_SEGMENTS with 236 segments stored");
      void'(send(make_flow(slice, 3, 2, 4), 3000, PKT_OVERSIZE, 1'b1));
      void'(send(make_flow(slice, 3, 2, 4), 1500, PKT_BAD_LAST_GAP, 1'b1));
      void'(send(make_flow(slice, 3, 2, 4), 1200, PKT_BAD_LAST_ZERO, 1'b1));
      void'(send(make_flow(slice, 4, 2, 5), 2048, PKT_GOOD, 1'b1));
      void'(send(make_flow(slice, 4, 2, 5), 19 * 32 - slice));
      void'(send(make_flow(slice, 5, 2, 6), 64, PKT_GOOD, 1'b1));
      void'(send(make_flow(slice, 5, 2, 6), 32));
      wait_mac_idle();
      wait_cycles(300);
      apb_expect(slice_reg(slice, FREE_SEGMENTS), 0, "FREE_SEGMENTS with every segment stored");
      apb_expect(slice_reg(slice, DROP_PACKETS), model.drop_packets[slice] % 65536, "DROP_PACKETS of a full slice left idle");
      void'(send(make_flow(slice, 6, 2, 7), 1 + 40 * slice, PKT_GOOD, 1'b1));
      wait_mac_idle();
      wait_cycles(100);
      apb_expect(slice_reg(slice, DROP_PACKETS), model.drop_packets[slice] % 65536, "DROP_PACKETS after a packet to a full slice");
      apb_expect(REG_DROP_OVERSIZE, model.drop_oversize, "DROP_OVERSIZE of a packet that ran out of segments");
      apb_expect(REG_DROP_MALFORMED, model.drop_malformed, "DROP_MALFORMED of packets that ran out of segments");
    end
    unblock_carrier(2);
    wait_quiet();

    // a packet that takes the last free segments is stored whole, even when its last segment comes after a pause
    // that empties the staging FIFO
    block_carrier(2);
    for (int slice = 0; slice < SLICES; slice++) begin
      int stored[$];
      int fitting;
      for (int k = 0; k < 3; k++) stored.push_back(send(make_flow(slice, 6, 2, k), 2048));
      stored.push_back(send(make_flow(slice, 6, 2, 3), 44 * 32));
      wait_ingress_done(stored);
      wait_cycles(150);
      fitting = send(make_flow(slice, 7, 2, 5), 20 * 32 - 7 * slice);
      mac_pause_id = fitting;
      mac_pause_beat = 38;
      mac_pause_cycles = 24 + 8 * slice;
      wait_mac_idle();
      wait_cycles(150);
      apb_expect(slice_reg(slice, FREE_SEGMENTS), 0, "FREE_SEGMENTS after a packet that took the last free segments");
      apb_expect(slice_reg(slice, DROP_PACKETS), model.drop_packets[slice] % 65536,
                 "DROP_PACKETS after a packet that took the last free segments");
    end
    mac_pause_id = -1;
    unblock_carrier(2);
    wait_quiet();

    // a slice that fills while it dequeues, so that the free list runs out at random points of packets
    framer_latency[2] = 30;
    framer_interval[2] = 6;
    for (int k = 0; k < 40; k++) begin
      int id;
      id = send(make_flow(2, 5, 2, k % 8), model.range(700, 2048));
      model.pkt_may_drop[id] = 1'b1;
    end
    wait_mac_idle();
    wait_quiet();
    framer_speed(12, 1);

    // one carrier starved of credit while the others flow
    workload_flows(1);
    gen_carrier_limit[0] = 200;
    framer_hold[0] = 1'b1;
    gen_on = 1'b1;
    wait_cycles(scaled(3000));
    begin
      longint sent_before[CARRIERS];
      for (int c = 0; c < CARRIERS; c++) sent_before[c] = egress_segments_carrier[c];
      wait_cycles(scaled(3000));
      if (framer_occupancy[0] < 128)
        model.error($sformatf("carrier 0 sent only %0d segments before its credit ran out", framer_occupancy[0]));
      for (int c = 1; c < CARRIERS; c++)
        if (egress_segments_carrier[c] - sent_before[c] < scaled(3000) / 40)
          model.error($sformatf("carrier %0d sent %0d segments while carrier 0 was starved", c,
                                egress_segments_carrier[c] - sent_before[c]));
    end
    gen_on = 1'b0;
    wait_mac_idle();
    wait_cycles(300);
    apb_read(REG_CREDIT_FREE, value);
    if (value + framer_occupancy[0] > 256)
      model.error($sformatf("carrier 0: CREDIT_FREE %0d with %0d segments unreturned", value, framer_occupancy[0]));
    framer_hold[0] = 1'b0;
    wait_quiet();

    // a lower CREDIT_LIMIT written while the framer returns a segment in every cycle
    // The held segments are all due once the hold ends, so the framer returns one a cycle from then on. Each write
    // lands well inside that run of pulses, so a pulse follows it in the next cycle.
    begin
      int lowered[6];
      int delays[6];
      lowered = '{125, 66, 105, 119, 117, 100};
      delays = '{0, 3, 7, 11, 16, 20};
      foreach (lowered[round]) begin
        int ids[$];
        int waited;
        int left;
        framer_hold[0] = 1'b1;
        ids = '{send(make_flow(0, 6, 0, 2), 62 * 32), send(make_flow(1, 6, 0, 3), 62 * 32)};
        wait_ingress_done(ids);
        waited = 0;
        while (framer_occupancy[0] < 124 && waited < 4000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(100);
        apb_expect(REG_CREDIT_FREE, 132, "CREDIT_FREE of carrier 0 with 124 segments held");
        @(posedge clk);
        framer_hold[0] = 1'b0;
        wait_cycles(delays[round]);
        apb_write(REG_CREDIT_LIMIT, lowered[round]);
        credit_limit[0] = lowered[round];
        left = framer_occupancy[0];
        if (left < 16)
          model.error($sformatf("CREDIT_LIMIT %0d written with only %0d segments left to return", lowered[round],
                                left));
        wait_quiet();
        apb_expect(REG_CREDIT_FREE, lowered[round],
                   $sformatf("CREDIT_FREE of carrier 0 after CREDIT_LIMIT %0d among credit pulses", lowered[round]));
        apb_expect(REG_CREDIT_OVERFLOW, credit_overflow_expected % 65536,
                   $sformatf("CREDIT_OVERFLOW after CREDIT_LIMIT %0d among credit pulses", lowered[round]));
        $display("oversize: CREDIT_LIMIT 256 lowered to %0d with %0d segments still to return", lowered[round], left);
        set_credit_limit(0, 256);
      end
    end

    // credit pulses over CREDIT_LIMIT
    framer_extra[1] = 5;
    framer_extra[3] = 3;
    credit_overflow_expected += 8;
    wait_cycles(40);
    apb_expect(REG_CREDIT_OVERFLOW, credit_overflow_expected, "CREDIT_OVERFLOW after credit pulses at the limit");
    apb_expect(REG_CREDIT_FREE + 16'(4 * 1), 256, "CREDIT_FREE of carrier 1 after pulses at the limit");
    framer_hold[1] = 1'b1;
    framer_hold[3] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      void'(send(make_flow(k % 2, 4, 1, k % 8), 2048));
      void'(send(make_flow(2 + k % 2, 4, 3, k % 8), 2048));
    end
    wait_mac_idle();
    wait_cycles(2000);
    foreach (held_carriers[i]) begin
      int c;
      c = held_carriers[i];
      apb_read(REG_CREDIT_FREE + 16'(4 * c), value);
      if (value + framer_occupancy[c] != 256)
        model.error($sformatf("carrier %0d: CREDIT_FREE %0d with %0d segments unreturned, limit 256", c, value,
                              framer_occupancy[c]));
    end
    framer_hold[1] = 1'b0;
    framer_hold[3] = 1'b0;
    drain();
    check_counters("oversize");
  endtask

  // 11. register map

  // pairs of core accesses with no idle cycle between them, so that the second meets the acknowledge of the first
  // still high in the bridge
  task automatic back_to_back_accesses();
    logic [15:0] first[6];
    logic [15:0] second[6];
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] value;
    first[0] = REG_CLASS_QUANTUM + 16'(4 * 9);
    second[0] = REG_CLASS_QUANTUM + 16'(4 * 10);
    first[1] = REG_SHAPER_BURST + 16'(4 * 3);
    second[1] = slice_reg(2, FLOW_LIMIT);
    first[2] = slice_reg(1, FLOW_LIMIT);
    second[2] = REG_CLASS_QUANTUM + 16'(4 * 11);
    first[3] = REG_TURN_BUDGET + 16'(4 * 1);
    second[3] = REG_SHAPER_BURST + 16'(4 * 4);
    first[4] = REG_CLASS_QUANTUM + 16'(4 * 12);
    second[4] = REG_FLOW_SELECT;
    first[5] = REG_FLOW_SELECT;
    second[5] = REG_CLASS_QUANTUM + 16'(4 * 13);
    for (int round = 0; round < 24; round++) begin
      int k;
      k = round % 6;
      first_data = 32'(model.range(64, 255));
      second_data = 32'(model.range(64, 255));
      if (second_data == first_data) second_data = first_data + 1;
      repeat (round % 4) @(posedge pclk);
      #(model.range(0, 9) * pclk_period_ns / 10.0);
      apb_write(first[k], first_data);
      apb_back_to_back = 1'b1;
      apb_write(second[k], second_data);
      apb_back_to_back = 1'b1;
      apb_read(second[k], value);
      if (value !== second_data)
        model.error($sformatf("back-to-back write of %h with %h read back %h", second[k], second_data, value));
      apb_expect(first[k], first_data, "first of two back-to-back writes");
    end
    // reset values again
    for (int q = 9; q <= 13; q++) apb_write(REG_CLASS_QUANTUM + 16'(4 * q), 2048);
    apb_write(REG_SHAPER_BURST + 16'(4 * 3), 4096);
    apb_write(REG_SHAPER_BURST + 16'(4 * 4), 4096);
    apb_write(slice_reg(1, FLOW_LIMIT), 256);
    apb_write(slice_reg(2, FLOW_LIMIT), 256);
    apb_write(REG_TURN_BUDGET + 16'(4 * 1), 128);
    apb_write(REG_FLOW_SELECT, 0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int unmapped[$];
    int flow_f;
    longint a_bytes;
    longint b_bytes;
    int some_flows[5];
    logic [31:0] budgets[7];
    logic [15:0] read_only[8];
    some_flows = '{0, 1, 511, 512, 1023};
    budgets = '{10, 63, 64, 200, 255, 32'hFFFF_FF0A, 32'h140};
    read_only = '{REG_ID, REG_STATUS, REG_DROP_OVERSIZE, REG_DROP_MALFORMED, REG_CREDIT_FREE, REG_CREDIT_FREE + 16'hC,
                  REG_CREDIT_OVERFLOW, REG_FLOW_DEFICIT};
    gen_defaults();

    // reset values
    apb_expect(REG_ID, 32'h4F4C_0001, "ID");
    apb_expect(REG_STATUS, 1, "STATUS");
    apb_expect(REG_DROP_OVERSIZE, 0, "DROP_OVERSIZE");
    apb_expect(REG_DROP_MALFORMED, 0, "DROP_MALFORMED");
    apb_expect(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW");
    for (int c = 0; c < CARRIERS; c++) begin
      apb_expect(REG_CREDIT_LIMIT + 16'(4 * c), 256, "CREDIT_LIMIT");
      apb_expect(REG_TURN_BUDGET + 16'(4 * c), 128, "TURN_BUDGET");
      apb_expect(REG_CREDIT_FREE + 16'(4 * c), 256, "CREDIT_FREE");
    end
    for (int q = 0; q < 32; q++) begin
      apb_expect(REG_CLASS_QUANTUM + 16'(4 * q), 2048, "CLASS_QUANTUM");
      apb_expect(REG_SHAPER_RATE + 16'(4 * q), 0, "SHAPER_RATE");
      apb_expect(REG_SHAPER_BURST + 16'(4 * q), 4096, "SHAPER_BURST");
    end
    apb_expect(REG_FLOW_SELECT, 0, "FLOW_SELECT");
    foreach (some_flows[i]) begin
      apb_write(REG_FLOW_SELECT, some_flows[i]);
      apb_expect(REG_FLOW_QUANTUM, 128, "FLOW_QUANTUM");
      apb_expect(REG_FLOW_DEFICIT, 0, "FLOW_DEFICIT");
    end
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(slice_reg(s, FLOW_LIMIT), 256, "FLOW_LIMIT");
      apb_expect(slice_reg(s, FREE_SEGMENTS), 256, "FREE_SEGMENTS");
      for (int r = ENQ_PACKETS; r <= DEL_SEGMENTS; r++) apb_expect(slice_reg(s, r), 0, "slice counter");
    end
    back_to_back_accesses();

    // widths of read-write fields, and bits 1:0 of the address
    apb_write(REG_CLASS_QUANTUM + 16'h0C + 16'h3, 32'hFFFF_FFFF);
    apb_expect(REG_CLASS_QUANTUM + 16'h0C, 32'hFFF, "CLASS_QUANTUM written as all ones");
    apb_write(REG_SHAPER_RATE + 16'h10, 32'hFFFF_FFFF);
    apb_expect(REG_SHAPER_RATE + 16'h10 + 16'h2, 32'hFFFF, "SHAPER_RATE written as all ones");
    apb_write(REG_SHAPER_BURST + 16'h7C, 32'h0001_2345);
    apb_expect(REG_SHAPER_BURST + 16'h7C, 32'h2345, "SHAPER_BURST written with bit 16");
    apb_write(REG_FLOW_SELECT, 32'hFFFF_FFFF);
    apb_expect(REG_FLOW_SELECT, 32'h3FF, "FLOW_SELECT written as all ones");
    apb_write(REG_FLOW_QUANTUM, 32'hFFFF_FF00);
    apb_expect(REG_FLOW_QUANTUM, 32'h0, "FLOW_QUANTUM written with 0");
    apb_write(REG_FLOW_QUANTUM, 32'h0000_01FF);
    apb_expect(REG_FLOW_QUANTUM, 32'hFF, "FLOW_QUANTUM written as all ones");
    for (int k = 0; k < 8; k++) begin
      apb_write(REG_FLOW_SELECT, 100 * k + 3);
      apb_write(REG_FLOW_QUANTUM, 10 + k);
    end
    for (int k = 7; k >= 0; k--) begin
      apb_write(REG_FLOW_SELECT, 100 * k + 3);
      apb_expect(REG_FLOW_QUANTUM, 10 + k, "FLOW_QUANTUM of the selected flow");
    end
    for (int k = 0; k < 8; k++) set_flow_quantum(100 * k + 3, 128);
    for (int s = 0; s < SLICES; s++) apb_write(slice_reg(s, FLOW_LIMIT), 32'hFFFF_0000 | (100 + 37 * s));
    for (int s = 0; s < SLICES; s++) apb_expect(slice_reg(s, FLOW_LIMIT), 100 + 37 * s, "FLOW_LIMIT of each slice");
    apb_write(slice_reg(1, FLOW_LIMIT), 32'hFFFF);
    apb_expect(slice_reg(1, FLOW_LIMIT), 32'h1FF, "FLOW_LIMIT written as all ones");
    for (int s = 0; s < SLICES; s++) apb_write(slice_reg(s, FLOW_LIMIT), 256);
    for (int q = 0; q < 32; q += 5) begin
      apb_write(REG_CLASS_QUANTUM + 16'(4 * q), 32'(q * 97 + 1));
      apb_write(REG_SHAPER_BURST + 16'(4 * q), 32'(q * 1031 + 7));
    end
    for (int q = 0; q < 32; q += 5) begin
      apb_expect(REG_CLASS_QUANTUM + 16'(4 * q), 32'(q * 97 + 1), "CLASS_QUANTUM");
      apb_expect(REG_SHAPER_BURST + 16'(4 * q), 32'(q * 1031 + 7), "SHAPER_BURST");
    end
    apb_write(REG_CLASS_QUANTUM + 16'h0C, 2048);
    apb_write(REG_SHAPER_RATE + 16'h10, 0);
    apb_write(REG_SHAPER_BURST + 16'h7C, 4096);
    for (int q = 0; q < 32; q += 5) begin
      apb_write(REG_CLASS_QUANTUM + 16'(4 * q), 2048);
      apb_write(REG_SHAPER_BURST + 16'(4 * q), 4096);
    end

    // CREDIT_LIMIT moves the free credit
    apb_write(REG_CREDIT_LIMIT + 16'h4, 32'hFFFF_FFFF);
    apb_expect(REG_CREDIT_LIMIT + 16'h4, 1023, "CREDIT_LIMIT written as all ones");
    apb_expect(REG_CREDIT_FREE + 16'h4, 1023, "CREDIT_FREE after CREDIT_LIMIT 1023");
    apb_write(REG_CREDIT_LIMIT + 16'h4, 0);
    apb_expect(REG_CREDIT_FREE + 16'h4, 0, "CREDIT_FREE after CREDIT_LIMIT 0");
    apb_write(REG_CREDIT_LIMIT + 16'h4, 256);
    apb_expect(REG_CREDIT_FREE + 16'h4, 256, "CREDIT_FREE after CREDIT_LIMIT 256");

    // TURN_BUDGET floor
    foreach (budgets[i]) begin
      logic [31:0] written;
      logic [31:0] expected;
      written = budgets[i];
      expected = (written[7:0] < 64) ? 64 : written[7:0];
      apb_write(REG_TURN_BUDGET + 16'h8, written);
      apb_expect(REG_TURN_BUDGET + 16'h8, expected, $sformatf("TURN_BUDGET written with %h", written));
    end
    apb_write(REG_TURN_BUDGET + 16'h8, 10);
    void'(send(make_flow(0, 3, 2, 1), 2048));
    void'(send(make_flow(1, 3, 2, 1), 2048));
    wait_quiet(20000);
    apb_write(REG_TURN_BUDGET + 16'h8, 128);

    // read-only registers ignore writes
    foreach (read_only[i]) apb_write(read_only[i], 32'h5A5A_1234);
    for (int s = 0; s < SLICES; s++)
      for (int r = FREE_SEGMENTS; r <= DEL_SEGMENTS; r++) apb_write(slice_reg(s, r), 32'h0000_7777);
    apb_expect(REG_ID, 32'h4F4C_0001, "ID after a write");
    apb_expect(REG_STATUS, 1, "STATUS after a write");
    apb_expect(REG_DROP_OVERSIZE, 0, "DROP_OVERSIZE after a write");
    apb_expect(REG_DROP_MALFORMED, 0, "DROP_MALFORMED after a write");
    apb_expect(REG_CREDIT_FREE, 256, "CREDIT_FREE after a write");
    apb_expect(REG_CREDIT_FREE + 16'hC, 256, "CREDIT_FREE after a write");
    apb_expect(REG_CREDIT_OVERFLOW, 0, "CREDIT_OVERFLOW after a write");
    apb_expect(REG_FLOW_DEFICIT, 0, "FLOW_DEFICIT after a write");
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(slice_reg(s, FREE_SEGMENTS), 256, "FREE_SEGMENTS after a write");
      for (int r = ENQ_PACKETS; r <= DEL_SEGMENTS; r++)
        apb_expect(slice_reg(s, r), r == DEQ_PACKETS ? model.deq_packets[s] : r == ENQ_PACKETS ?
                   model.enq_packets[s] : 0, "slice counter after a write");
    end

    // addresses with no register
    unmapped = '{16'h0044, 16'h0048, 16'h0050, 16'h00FC, 16'h0280, 16'h0300, 16'h03FC, 16'h040C, 16'h0410,
                 16'h0800, 16'h0FFC, 16'h1018, 16'h101C, 16'h10FC, 16'h1118, 16'h1318, 16'h1400, 16'h1F00,
                 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb_write(16'(unmapped[i]), 32'hFFFF_FFFF, 1'b1);
      apb_read(16'(unmapped[i]), value, 1'b1);
      if (value !== 0) model.error($sformatf("address %h with no register reads %h", unmapped[i], value));
    end
    apb_expect(REG_CREDIT_LIMIT, 256, "CREDIT_LIMIT after writes to addresses with no register");
    apb_expect(REG_TURN_BUDGET, 128, "TURN_BUDGET after writes to addresses with no register");
    apb_expect(REG_CLASS_QUANTUM, 2048, "CLASS_QUANTUM after writes to addresses with no register");
    apb_expect(REG_FLOW_SELECT, 7 * 100 + 3, "FLOW_SELECT after writes to addresses with no register");
    for (int s = 0; s < SLICES; s++) apb_expect(slice_reg(s, FLOW_LIMIT), 256, "FLOW_LIMIT after stray writes");

    // FLOW_DEFICIT after a turn that overspent its allowance, alone and then beside traffic of other carriers
    for (int round = 0; round < 3; round++) begin
      int carrier;
      int ids[$];
      logic [15:0] budget_reg;
      carrier = (round == 1) ? 3 : 1;
      budget_reg = REG_TURN_BUDGET + 16'(4 * carrier);
      flow_f = make_flow(1 + round, 2, carrier, 3 + round);
      if (round > 0) begin
        gen_flows = '{make_flow(0, 5, 0, 1), make_flow(2, 5, 2, 2), make_flow(3, 5, 4 - carrier, 6),
                      make_flow(1, 4, 0, 7)};
        gen_on = 1'b1;
      end
      block_carrier(carrier);
      apb_write(budget_reg, 255);
      set_flow_quantum(flow_f, 1);
      ids = '{send(flow_f, 100), send(flow_f, 100)};
      wait_ingress_done(ids);
      wait_cycles(200);

      // credit for one turn only: after its 4 segments the free credit is under a maximum packet
      framer_hold[carrier] = 1'b1;
      set_credit_limit(carrier, 66);
      wait_cycles(600);
      apb_write(REG_FLOW_SELECT, flow_f);
      apb_read(REG_FLOW_DEFICIT, value);
      begin
        int deficit;
        deficit = int'({{18{value[13]}}, value[13:0]});
        if (value[31:14] != 0 || deficit > 0 || deficit < -84 || (deficit + 84) % 16 != 0)
          model.error($sformatf("FLOW_DEFICIT %h after a 100-byte packet on a quantum of 16 bytes", value));
        if (model.flow_sent_bytes[flow_f] != 100)
          model.error($sformatf("flow sent %0d bytes on one grant, expected 100", model.flow_sent_bytes[flow_f]));
        $display("registers: FLOW_DEFICIT %0d after the first turn", deficit);
      end
      framer_hold[carrier] = 1'b0;
      set_credit_limit(carrier, 256);
      wait_quiet();
      apb_write(REG_FLOW_SELECT, flow_f);
      apb_expect(REG_FLOW_DEFICIT, 0, "FLOW_DEFICIT after the flow emptied");
      apb_write(budget_reg, 128);
      set_flow_quantum(flow_f, 128);
    end
    gen_defaults();

    // FLOW_QUANTUM sets the share between backlogged flows of a class, while the other carriers are busy
    // both flows are offered more than carrier 2 sends, and stay stored in the model above the 40 and 88 segments
    // that one turn of quantum 512 or 1536 bytes can hold in packets of 64 to 512 bytes, so neither ends a turn empty
    begin
      int flow_p;
      int flow_q;
      int low_p;
      int low_q;
      int waited;
      longint p_bytes;
      longint q_bytes;
      real ratio;
      flow_p = make_flow(1, 3, 2, 4);
      flow_q = make_flow(2, 3, 2, 4);
      set_flow_quantum(flow_p, 32);
      set_flow_quantum(flow_q, 96);
      gen_flows = '{flow_p, flow_p, flow_q, flow_q, flow_q, flow_q, make_flow(0, 6, 0, 1), make_flow(1, 6, 1, 2),
                    make_flow(3, 6, 3, 3), make_flow(2, 6, 1, 5)};
      gen_flow_segments[flow_p] = 128;
      gen_flow_segments[flow_q] = 224;
      gen_size_mode = SIZE_UNIFORM;
      gen_min_bytes = 64;
      gen_max_bytes = 512;
      framer_latency[2] = 8;
      framer_interval[2] = 5;
      gen_on = 1'b1;
      wait_cycles(scaled(2000));
      waited = 0;
      while ((model.flow_segments(flow_p) < 96 || model.flow_segments(flow_q) < 160) && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      p_bytes = model.flow_sent_bytes[flow_p];
      q_bytes = model.flow_sent_bytes[flow_q];
      low_p = model.flow_segments(flow_p);
      low_q = model.flow_segments(flow_q);
      repeat (scaled(8000)) begin
        @(posedge clk);
        low_p = (model.flow_segments(flow_p) < low_p) ? model.flow_segments(flow_p) : low_p;
        low_q = (model.flow_segments(flow_q) < low_q) ? model.flow_segments(flow_q) : low_q;
      end
      p_bytes = model.flow_sent_bytes[flow_p] - p_bytes;
      q_bytes = model.flow_sent_bytes[flow_q] - q_bytes;
      ratio = (p_bytes == 0) ? 1000.0 : real'(q_bytes) / real'(p_bytes);
      $display("registers: flow of quantum 512 sent %0d bytes, flow of quantum 1536 sent %0d bytes", p_bytes, q_bytes);
      $display("registers: stored segments at least %0d and %0d in the window, after %0d cycles to build them", low_p,
               low_q, waited);
      $display("FIGURE flow_share_ratio %0.3f", ratio);
      if (low_p <= 40 || low_q <= 88)
        model.error($sformatf("share step: flows held only %0d and %0d segments, not kept backlogged", low_p, low_q));
      if (ratio < 2.4 || ratio > 3.6)
        model.error($sformatf("bytes of flow quantum 1536 to flow quantum 512 came to %0.3f, expected about 3", ratio));
      wait_quiet();
      set_flow_quantum(flow_p, 128);
      set_flow_quantum(flow_q, 128);
      gen_defaults();
    end

    // shaper limits a class's share
    begin
      int flow_a;
      int flow_b;
      int rate;
      int window;
      longint expected;
      flow_a = make_flow(0, 1, 2, 6);
      flow_b = make_flow(1, 1, 2, 7);
      rate = 128;
      apb_write(REG_SHAPER_RATE + 16'(4 * (flow_a & 31)), rate);
      apb_write(REG_SHAPER_BURST + 16'(4 * (flow_a & 31)), 1024);
      set_flow_quantum(flow_a, 16);
      set_flow_quantum(flow_b, 16);
      gen_flows = '{flow_a, flow_b};
      gen_flow_bytes[flow_a] = 256;
      gen_flow_bytes[flow_b] = 256;
      gen_ahead = 4;
      gen_on = 1'b1;
      wait_cycles(2000);
      a_bytes = model.flow_sent_bytes[flow_a];
      b_bytes = model.flow_sent_bytes[flow_b];
      window = scaled(10000);
      wait_cycles(window);
      a_bytes = model.flow_sent_bytes[flow_a] - a_bytes;
      b_bytes = model.flow_sent_bytes[flow_b] - b_bytes;
      expected = longint'(rate) * window / 64;
      $display("registers: shaped class sent %0d bytes in %0d cycles (rate allows %0d), unshaped class %0d",
               a_bytes, window, expected, b_bytes);
      $display("FIGURE shaped_class_share_of_rate %0.3f", real'(a_bytes) / real'(expected));
      if (a_bytes > expected + 1024 + 2 * 256 + 2 * rate || a_bytes < expected / 2)
        model.error($sformatf("shaped class sent %0d bytes, the rate allows %0d", a_bytes, expected));
      if (b_bytes < 2 * a_bytes) model.error($sformatf("unshaped class sent only %0d bytes", b_bytes));
      gen_ahead = 2;
      wait_quiet();
      set_flow_quantum(flow_b, 128);
      apb_write(REG_SHAPER_RATE + 16'(4 * (flow_a & 31)), 0);
      apb_write(REG_SHAPER_BURST + 16'(4 * (flow_a & 31)), 4096);
      set_flow_quantum(flow_a, 128);
    end

    // a quarter of the class queues shaped at a time, beside unshaped classes of the same carriers
    for (int phase = 0; phase < 4; phase++) begin
      longint sent[32];
      longint shaped_bytes[CARRIERS];
      longint unshaped_bytes[CARRIERS];
      int window;
      int flows[32];
      gen_defaults();
      for (int q = 0; q < 32; q++) begin
        flows[q] = make_flow(q % 4, 7, q >> 3, q & 7);
        if ((q & 3) == phase) begin
          apb_write(REG_SHAPER_RATE + 16'(4 * q), 16);
          apb_write(REG_SHAPER_BURST + 16'(4 * q), 256);
          set_flow_quantum(flows[q], 4);
          gen_flow_bytes[flows[q]] = 64;
          repeat (6) gen_flows.push_back(flows[q]);
        end else begin
          set_flow_quantum(flows[q], 32);
          gen_flow_bytes[flows[q]] = 512;
          gen_flows.push_back(flows[q]);
        end
      end
      gen_ahead = 4;
      gen_on = 1'b1;
      wait_cycles(scaled(1200));
      for (int q = 0; q < 32; q++) sent[q] = model.flow_sent_bytes[flows[q]];
      window = scaled(4000);
      wait_cycles(window);
      for (int c = 0; c < CARRIERS; c++) begin
        shaped_bytes[c] = 0;
        unshaped_bytes[c] = 0;
      end
      for (int q = 0; q < 32; q++) begin
        sent[q] = model.flow_sent_bytes[flows[q]] - sent[q];
        if ((q & 3) == phase) begin
          shaped_bytes[q >> 3] += sent[q];
          // the shaper is a ceiling with no minimum rate: the burst, one refill more than the window holds and two turns
          if (sent[q] > 16 * window / 64 + 256 + 2 * 64 + 16)
            model.error($sformatf("shaped class queue %0d sent %0d bytes in %0d cycles at a rate of 16 bytes in 64", q,
                                  sent[q], window));
        end else begin
          unshaped_bytes[q >> 3] += sent[q];
        end
      end
      for (int c = 0; c < CARRIERS; c++)
        if (unshaped_bytes[c] < 2 * shaped_bytes[c])
          model.error($sformatf("carrier %0d: unshaped classes sent %0d bytes beside %0d of shaped classes", c,
                                unshaped_bytes[c], shaped_bytes[c]));
      $display("registers: shaped classes %0d (mod 4): %0d, %0d, %0d, %0d bytes on carriers 0 to 3, unshaped %0d, %0d, %0d, %0d",
               phase, shaped_bytes[0], shaped_bytes[1], shaped_bytes[2], shaped_bytes[3], unshaped_bytes[0],
               unshaped_bytes[1], unshaped_bytes[2], unshaped_bytes[3]);
      gen_on = 1'b0;
      wait_quiet();
      for (int q = 0; q < 32; q++) begin
        if ((q & 3) == phase) begin
          apb_write(REG_SHAPER_RATE + 16'(4 * q), 0);
          apb_write(REG_SHAPER_BURST + 16'(4 * q), 4096);
        end
        set_flow_quantum(flows[q], 128);
      end
    end

    // a shaped class that waits for tokens holds back no other class of its carrier
    // the framer paces every carrier behind a small credit, so that the carrier and not the egress port sets the rate
    begin
      longint unshaped[2][CARRIERS];
      longint shaped[CARRIERS];
      int window;
      window = scaled(4000);
      for (int c = 0; c < CARRIERS; c++) begin
        set_credit_limit(c, 130);
        apb_write(REG_SHAPER_RATE + 16'(4 * (8 * c + 2)), 16);
        apb_write(REG_SHAPER_BURST + 16'(4 * (8 * c + 2)), 64);
        apb_write(REG_CLASS_QUANTUM + 16'(4 * (8 * c)), 128);
        apb_write(REG_CLASS_QUANTUM + 16'(4 * (8 * c + 1)), 128);
      end
      for (int phase = 0; phase < 2; phase++) begin
        longint sent_before[CARRIERS];
        longint shaped_before[CARRIERS];
        gen_defaults();
        framer_speed(12, 12);
        for (int c = 0; c < CARRIERS; c++) begin
          gen_flows.push_back(make_flow((c + 1) % SLICES, 6, c, 0));
          gen_flows.push_back(make_flow((c + 2) % SLICES, 6, c, 1));
          gen_flow_bytes[make_flow((c + 1) % SLICES, 6, c, 0)] = 256;
          gen_flow_bytes[make_flow((c + 2) % SLICES, 6, c, 1)] = 256;
          if (phase == 1) begin
            repeat (2) gen_flows.push_back(make_flow(c, 6, c, 2));
            gen_flow_bytes[make_flow(c, 6, c, 2)] = 64;
            gen_flow_segments[make_flow(c, 6, c, 2)] = 16;
          end
        end
        gen_ahead = 4;
        gen_on = 1'b1;
        wait_cycles(scaled(1000));
        for (int c = 0; c < CARRIERS; c++) begin
          sent_before[c] = model.flow_sent_bytes[make_flow((c + 1) % SLICES, 6, c, 0)] +
                           model.flow_sent_bytes[make_flow((c + 2) % SLICES, 6, c, 1)];
          shaped_before[c] = model.flow_sent_bytes[make_flow(c, 6, c, 2)];
        end
        wait_cycles(window);
        for (int c = 0; c < CARRIERS; c++) begin
          unshaped[phase][c] = model.flow_sent_bytes[make_flow((c + 1) % SLICES, 6, c, 0)] +
                               model.flow_sent_bytes[make_flow((c + 2) % SLICES, 6, c, 1)] - sent_before[c];
          shaped[c] = model.flow_sent_bytes[make_flow(c, 6, c, 2)] - shaped_before[c];
        end
        gen_on = 1'b0;
        wait_quiet();
      end
      for (int c = 0; c < CARRIERS; c++) begin
        $display("registers: carrier %0d, unshaped classes sent %0d bytes alone, %0d beside a shaped class of %0d bytes",
                 c, unshaped[0][c], unshaped[1][c], shaped[c]);
        if ((unshaped[1][c] + shaped[c]) * 10 < unshaped[0][c] * 8)
          model.error($sformatf("carrier %0d: unshaped classes sent %0d bytes beside a shaped class of %0d, %0d alone", c,
                                unshaped[1][c], shaped[c], unshaped[0][c]));
        apb_write(REG_SHAPER_RATE + 16'(4 * (8 * c + 2)), 0);
        apb_write(REG_SHAPER_BURST + 16'(4 * (8 * c + 2)), 4096);
        apb_write(REG_CLASS_QUANTUM + 16'(4 * (8 * c)), 2048);
        apb_write(REG_CLASS_QUANTUM + 16'(4 * (8 * c + 1)), 2048);
        set_credit_limit(c, 256);
      end
    end

    gen_defaults();
    check_counters("registers");
  endtask

  // 12. one carrier over four slices, and a small-packet flow with a large quantum

  task automatic test_one_carrier();
    real ingress_per_segment;
    real egress_per_segment;
    longint start_cycle;
    realtime start_time;
    realtime end_time;
    int flow_a;
    int flow_b;
    longint a_bytes;
    longint b_bytes;
    real ratio;
    gen_defaults();
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 2; k++) gen_flows.push_back(make_flow(s, k, 0, model.range(0, 7)));
    gen_on = 1'b1;
    wait_cycles(scaled(2000));
    measure_window(scaled(10000), ingress_per_segment, egress_per_segment, start_cycle, start_time, end_time);
    $display("FIGURE egress_one_carrier_cycles_per_segment %0.3f", egress_per_segment);
    wait_quiet();

    // turns ended by budget keep the flow's share, on carriers 0 and 3 at once
    begin
      int small_flow[2];
      int large_flow[2];
      longint small_bytes[2];
      longint large_bytes[2];
      int carriers[2];
      int starved_samples;
      carriers = '{0, 3};
      gen_flows.delete();
      // each flow has a slice of its own, and the small-packet flows are drawn more often, so all four stay backlogged
      for (int k = 0; k < 2; k++) begin
        small_flow[k] = make_flow(k, 0, carriers[k], 3);
        large_flow[k] = make_flow(2 + k, 1, carriers[k], 3);
        set_flow_quantum(small_flow[k], 255);
        set_flow_quantum(large_flow[k], 128);
        repeat (6) gen_flows.push_back(small_flow[k]);
        gen_flows.push_back(large_flow[k]);
        gen_flow_bytes[small_flow[k]] = 64;
        gen_flow_bytes[large_flow[k]] = 2048;
        framer_latency[carriers[k]] = 8;
        framer_interval[carriers[k]] = 8;
      end
      gen_ahead = 4;
      gen_on = 1'b1;
      wait_cycles(scaled(6000));
      for (int k = 0; k < 2; k++) begin
        small_bytes[k] = model.flow_sent_bytes[small_flow[k]];
        large_bytes[k] = model.flow_sent_bytes[large_flow[k]];
      end

      // the deficit of a flow whose turns end by budget stays within one quantum
      starved_samples = 0;
      for (int sample = 0; sample < 40; sample++) begin
        logic [31:0] value;
        int deficit;
        wait_cycles(scaled(14000) / 40);
        for (int k = 0; k < 2; k++)
          if (model.flow_segments(small_flow[k]) < 128 || model.flow_segments(large_flow[k]) < 64) starved_samples++;
        apb_write(REG_FLOW_SELECT, small_flow[sample % 2]);
        apb_read(REG_FLOW_DEFICIT, value);
        deficit = int'({{18{value[13]}}, value[13:0]});
        if (deficit > 4080 || deficit < -64)
          model.error($sformatf("FLOW_DEFICIT %0d of flow %03h, whose quantum is 4080 and packets 64 bytes", deficit,
                                small_flow[sample % 2]));
      end

      // One quantum a round for each flow gives 1.99. A second turn of the large-packet flow while the other
      // works through its budget gives 1.0.
      $display("one_carrier: a flow held less than a turn in %0d of 80 samples", starved_samples);
      if (starved_samples > 8) model.error("the flows of the budget case were not kept backlogged");
      for (int k = 0; k < 2; k++) begin
        small_bytes[k] = model.flow_sent_bytes[small_flow[k]] - small_bytes[k];
        large_bytes[k] = model.flow_sent_bytes[large_flow[k]] - large_bytes[k];
        ratio = (large_bytes[k] == 0) ? 1000.0 : real'(small_bytes[k]) / real'(large_bytes[k]);
        $display("one_carrier: carrier %0d, small-packet flow %0d bytes, large-packet flow %0d bytes", carriers[k],
                 small_bytes[k], large_bytes[k]);
        if (k == 0) $display("FIGURE one_carrier_share_ratio %0.3f", ratio);
        if (ratio < 0.9 || ratio > 2.2)
          model.error($sformatf("carrier %0d: bytes of quantum 4080 to quantum 2048 came to %0.3f, expected 1.0 to 2.0",
                                carriers[k], ratio));
      end
      wait_quiet();
      for (int k = 0; k < 2; k++) begin
        set_flow_quantum(small_flow[k], 128);
        set_flow_quantum(large_flow[k], 128);
      end
    end

    // at the smallest TURN_BUDGET every turn of a small-packet flow ends by budget, and the flow keeps its share
    begin
      int flow_s;
      int flow_l;
      longint s_bytes;
      longint l_bytes;
      gen_defaults();
      apb_write(REG_TURN_BUDGET + 16'(4 * 1), 64);
      flow_s = make_flow(0, 4, 1, 6);
      flow_l = make_flow(1, 4, 1, 6);
      set_flow_quantum(flow_s, 0);
      set_flow_quantum(flow_l, 128);
      repeat (12) gen_flows.push_back(flow_s);
      gen_flows.push_back(flow_l);
      gen_flow_bytes[flow_s] = 64;
      gen_flow_bytes[flow_l] = 2048;
      framer_latency[1] = 8;
      framer_interval[1] = 8;
      gen_ahead = 4;
      gen_on = 1'b1;
      wait_cycles(scaled(2000));
      s_bytes = model.flow_sent_bytes[flow_s];
      l_bytes = model.flow_sent_bytes[flow_l];
      wait_cycles(scaled(8000));
      s_bytes = model.flow_sent_bytes[flow_s] - s_bytes;
      l_bytes = model.flow_sent_bytes[flow_l] - l_bytes;
      ratio = (l_bytes == 0) ? 1000.0 : real'(s_bytes) / real'(l_bytes);
      $display("one_carrier: at TURN_BUDGET 64, flow of quantum 4096 sent %0d bytes, flow of quantum 2048 %0d bytes",
               s_bytes, l_bytes);
      if (ratio < 1.5 || ratio > 2.6)
        model.error($sformatf("at TURN_BUDGET 64, bytes of quantum 4096 to quantum 2048 came to %0.3f, expected about 2",
                              ratio));
      gen_ahead = 2;
      wait_quiet();
      apb_write(REG_TURN_BUDGET + 16'(4 * 1), 128);
      set_flow_quantum(flow_s, 128);
    end

    // a framer that returns credit late leaves the second turn of a carrier less than TURN_BUDGET, so budgets vary
    // from grant to grant, and two backlogged flows of equal quantum must still get equal shares
    begin
      int flow_x;
      int flow_y;
      int low_x;
      int low_y;
      longint x_bytes;
      longint y_bytes;
      longint bound;
      gen_defaults();
      flow_x = make_flow(0, 5, 1, 2);
      flow_y = make_flow(1, 5, 1, 2);
      gen_flows = '{flow_x, flow_y};
      gen_flow_bytes[flow_x] = 64;
      gen_flow_bytes[flow_y] = 64;
      gen_flow_segments[flow_x] = 160;
      gen_flow_segments[flow_y] = 160;
      framer_latency[1] = 100;
      gen_ahead = 4;
      gen_on = 1'b1;
      wait_cycles(scaled(2000));
      x_bytes = model.flow_sent_bytes[flow_x];
      y_bytes = model.flow_sent_bytes[flow_y];
      low_x = model.flow_segments(flow_x);
      low_y = model.flow_segments(flow_y);
      repeat (scaled(8000)) begin
        @(posedge clk);
        low_x = (model.flow_segments(flow_x) < low_x) ? model.flow_segments(flow_x) : low_x;
        low_y = (model.flow_segments(flow_y) < low_y) ? model.flow_segments(flow_y) : low_y;
      end
      x_bytes = model.flow_sent_bytes[flow_x] - x_bytes;
      y_bytes = model.flow_sent_bytes[flow_y] - y_bytes;

      // each flow sends its quanta to within one quantum and one largest packet
      bound = 2 * (2048 + 64);
      $display("one_carrier: with late credit, flows of equal quantum sent %0d and %0d bytes, stored at least %0d and %0d segments",
               x_bytes, y_bytes, low_x, low_y);
      if (low_x <= 64 || low_y <= 64)
        model.error($sformatf("late credit: flows held only %0d and %0d segments, not kept backlogged", low_x, low_y));
      if (x_bytes - y_bytes > bound || y_bytes - x_bytes > bound)
        model.error($sformatf("late credit: flows of equal quantum sent %0d and %0d bytes, more than %0d apart",
                              x_bytes, y_bytes, bound));
      gen_ahead = 2;
      wait_quiet();
    end

    // CLASS_QUANTUM sets the share between classes of a carrier
    gen_defaults();
    flow_a = make_flow(0, 2, 3, 1);
    flow_b = make_flow(3, 2, 3, 5);
    apb_write(REG_CLASS_QUANTUM + 16'(4 * (flow_a & 31)), 2048);
    apb_write(REG_CLASS_QUANTUM + 16'(4 * (flow_b & 31)), 4095);
    gen_flows = '{flow_a, flow_b, make_flow(1, 2, 3, 5)};
    foreach (gen_flows[i]) set_flow_quantum(gen_flows[i], 16);
    gen_size_mode = SIZE_UNIFORM;
    gen_min_bytes = 64;
    gen_max_bytes = 256;
    gen_ahead = 4;
    framer_latency[3] = 8;
    framer_interval[3] = 3;
    gen_on = 1'b1;
    wait_cycles(scaled(2000));
    a_bytes = model.flow_sent_bytes[flow_a];
    b_bytes = model.flow_sent_bytes[flow_b] + model.flow_sent_bytes[make_flow(1, 2, 3, 5)];
    wait_cycles(scaled(12000));
    a_bytes = model.flow_sent_bytes[flow_a] - a_bytes;
    b_bytes = model.flow_sent_bytes[flow_b] + model.flow_sent_bytes[make_flow(1, 2, 3, 5)] - b_bytes;
    ratio = (a_bytes == 0) ? 1000.0 : real'(b_bytes) / real'(a_bytes);
    $display("one_carrier: class of quantum 2048 sent %0d bytes, class of quantum 4095 sent %0d bytes", a_bytes, b_bytes);
    $display("FIGURE class_share_ratio %0.3f", ratio);
    if (ratio < 1.5 || ratio > 2.6)
      model.error($sformatf("bytes of class quantum 4095 to class quantum 2048 came to %0.3f, expected about 2", ratio));
    gen_ahead = 2;
    drain();
    foreach (gen_flows[i]) set_flow_quantum(gen_flows[i], 128);
    apb_write(REG_CLASS_QUANTUM + 16'(4 * (flow_a & 31)), 2048);
    apb_write(REG_CLASS_QUANTUM + 16'(4 * (flow_b & 31)), 2048);

    // CREDIT_LIMIT lowered while a grant's reservation is on its way
    // Three one-segment packets reach empty flows of carrier 2 together, so the second grant candidate is issued
    // behind the first grant's reservation. The free credit of 150 covers both at TURN_BUDGET 64. A write that takes
    // the limit down to 85 above what the framer holds is started a little later in each round, so some land between
    // that candidate's issue and its grant.
    begin
      int flows[3];
      int held;
      logic [31:0] value;
      gen_defaults();
      foreach (flows[k]) flows[k] = make_flow(k, 3, 2, 1);
      apb_write(REG_TURN_BUDGET + 16'(4 * 2), 64);
      framer_hold[2] = 1'b1;
      for (int round = 0; round < 40; round++) begin
        int waited;
        held = framer_occupancy[2];
        value = held + 150;
        if (value > framer_limit[2]) framer_limit[2] = value;
        apb_write(REG_CREDIT_LIMIT + 16'(4 * 2), value);
        wait_cycles(20);
        foreach (flows[k]) void'(send(flows[k], 1 + 8 * k));
        wait_cycles(round);
        held = framer_occupancy[2];
        value = held + 85;
        apb_write(REG_CREDIT_LIMIT + 16'(4 * 2), value);
        credit_limit[2] = value;
        waited = 0;
        while ((!mac_idle() || model.carrier_backlog[2] != 0) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(20);
      end
      $display("one_carrier: CREDIT_LIMIT of carrier 2 written 80 times, last %0d with %0d segments held", value,
               framer_occupancy[2]);
      framer_hold[2] = 1'b0;
      wait_quiet();
      apb_expect(REG_CREDIT_FREE + 16'(4 * 2), value, "CREDIT_FREE of carrier 2 after the CREDIT_LIMIT writes");
      apb_expect(REG_CREDIT_OVERFLOW, credit_overflow_expected % 65536, "CREDIT_OVERFLOW after the CREDIT_LIMIT writes");
      apb_write(REG_TURN_BUDGET + 16'(4 * 2), 128);
      set_credit_limit(2, 256);
    end
    check_counters("one_carrier");
  endtask

  // run

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("scale=%d", scale));
    model = new(64'(seed) ^ 64'(test_name.len()) << 40 ^ 64'(test_name[0]) << 48);
    void'($value$plusargs("error_limit=%d", model.error_limit));
    void'($value$plusargs("verbose=%d", model.verbose));
    watchdog_ns = 1.5e6 * scale / 100;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    // power-on reset, falling after time 0 so that asynchronous resets see an edge
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(5.0 * pclk_period_ns + 0.37);
    presetn = 1'b1;
    #(3.3 * clk_period_ns);
    core_reset_release();
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "carrier_order": test_carrier_order();
      "line_rate": test_line_rate();
      "small_packets": test_small_packets();
      "list_race": test_list_race();
      "delete": test_delete();
      "oversize": test_oversize();
      "registers": test_registers();
      "one_carrier": test_one_carrier();
      default: model.error($sformatf("no test named %s", test_name));
    endcase

    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d packets sent, %0d errors", test_name, model.packets_sent, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    $finish;
  end

endmodule
