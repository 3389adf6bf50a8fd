`timescale 1ns / 1ps

module qm_slice_tb;
  import olot_pkg::*;

  localparam int FLOW_LIMIT = 0;
  localparam int FREE_SEGMENTS = 1;
  localparam int ENQ_PACKETS = 2;
  localparam int DROP_PACKETS = 3;
  localparam int DEQ_PACKETS = 4;
  localparam int DEL_SEGMENTS = 5;

  // a turn end may be decided this many cycles after a packet's last beat left the bench
  localparam int LINK_WINDOW = 48;

  real clk_period_ns = 8.695;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  logic enq_valid = 1'b0;
  logic [127:0] enq_data = '0;
  logic enq_seg_last = 1'b0;
  logic [5:0] enq_bytes = '0;
  logic [7:0] enq_flow = '0;
  logic enq_pkt_first = 1'b0;
  logic enq_pkt_last = 1'b0;
  logic enq_abort = 1'b0;
  wire enq_credit;

  logic del_valid = 1'b0;
  logic [7:0] del_flow = '0;
  logic [8:0] del_count = '0;
  wire del_ready;

  logic csr_valid = 1'b0;
  logic csr_write = 1'b0;
  logic [3:0] csr_addr = '0;
  logic [15:0] csr_wdata = '0;
  wire csr_rvalid;
  wire [15:0] csr_rdata;

  logic deq_valid = 1'b0;
  logic [7:0] deq_flow = '0;
  logic [1:0] deq_carrier = '0;
  logic [13:0] deq_allow = '0;
  logic [7:0] deq_budget = '0;
  logic [3:0] seg_go = '0;
  wire seg_valid;
  wire [127:0] seg_data;
  wire [15:0] seg_keep;
  wire seg_seg_last;
  wire seg_pkt_last;
  wire [1:0] seg_carrier;
  wire seg_turn_last;
  wire [7:0] seg_end_flow;
  wire [13:0] seg_end_bytes;
  wire [7:0] seg_end_segments;
  wire [13:0] seg_end_deficit;
  wire seg_end_empty;
  wire seg_end_budget;
  logic seg_credit = 1'b0;
  wire evt_valid;
  wire [7:0] evt_flow;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  qm_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .enq_valid(enq_valid),
    .enq_data(enq_data),
    .enq_seg_last(enq_seg_last),
    .enq_bytes(enq_bytes),
    .enq_flow(enq_flow),
    .enq_pkt_first(enq_pkt_first),
    .enq_pkt_last(enq_pkt_last),
    .enq_abort(enq_abort),
    .enq_credit(enq_credit),
    .del_valid(del_valid),
    .del_flow(del_flow),
    .del_count(del_count),
    .del_ready(del_ready),
    .csr_valid(csr_valid),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_rvalid(csr_rvalid),
    .csr_rdata(csr_rdata),
    .deq_valid(deq_valid),
    .deq_flow(deq_flow),
    .deq_carrier(deq_carrier),
    .deq_allow(deq_allow),
    .deq_budget(deq_budget),
    .seg_go(seg_go),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_keep(seg_keep),
    .seg_seg_last(seg_seg_last),
    .seg_pkt_last(seg_pkt_last),
    .seg_carrier(seg_carrier),
    .seg_turn_last(seg_turn_last),
    .seg_end_flow(seg_end_flow),
    .seg_end_bytes(seg_end_bytes),
    .seg_end_segments(seg_end_segments),
    .seg_end_deficit(seg_end_deficit),
    .seg_end_empty(seg_end_empty),
    .seg_end_budget(seg_end_budget),
    .seg_credit(seg_credit),
    .evt_valid(evt_valid),
    .evt_flow(evt_flow)
  );

  string test_name = "turns";
  int unsigned seed = 1;
  int errors = 0;
  int error_limit = 10;
  int verbose = 0;

  // knobs set by each test
  bit grants_on = 1'b0;
  int grant_percent = 30;
  int foreign_percent = 20;
  int drain_percent = 70;
  bit credit_hold = 1'b0;
  int manual_credits = 0;
  int enq_gap_percent = 10;
  int small_allow_percent = 20;
  bit short_packets = 1'b0;
  int last_segment_pause = 0;
  int forced_grant = -1;
  bit model_reset = 1'b0;

  // packets, by id
  int next_id = 1;
  int p_flow[int];
  int p_bytes[int];
  longint p_done[int];
  int flow_q[256][$];
  int stored_packets = 0;
  int dequeued_packets = 0;
  int dropped_packets = 0;

  // enqueue jobs: id, and the segment before which an abort marker is sent (0 for none)
  int job_id[$];
  int job_abort[$];
  bit job_drop[$];
  int cur_id = -1;
  int cur_seg = 0;
  int cur_nseg = 0;
  int cur_abort = 0;
  bit cur_drop = 1'b0;
  bit cur_second = 1'b0;
  bit cur_paused = 1'b0;
  int pause_left = 0;
  int staging_credit = 0;
  int credit_pulses = 0;
  longint first_credit_cycle = -1;
  longint release_cycle = 0;
  int occupancy = 0;
  int released_at[$];
  int released_segs[$];
  int release_delay = 0;
  int abort_release = 64;
  longint sent_free_at[$];
  int sent_free_segs[$];

  // scheduler and merge
  bit listed[256];
  bit in_turn[256];
  bit held_evt[256];
  int active_q[$];
  int turn_q[4][$];
  int port_q[4][$];
  longint last_end[4];
  int next_turn = 1;
  int t_flow[int];
  int t_carrier[int];
  int t_allow[int];
  int t_budget[int];
  bit t_local[int];
  longint t_grant[int];
  longint t_ends_at[int];
  int t_bytes[int];
  int t_segs[int];
  int t_pkt[int];
  int t_pbyte[int];
  longint t_last_data[int];
  longint t_first_word[int];
  bit t_port_done[int];
  bit t_empty[int];
  int merge_carrier[$];
  int merge_turn[$];
  bit merge_last[$];
  int words_received = 0;
  int credits_returned = 0;
  bit [3:0] go_history[8];
  int open_segment_carrier = -1;
  int turns_done = 0;
  int empty_turns = 0;
  int budget_turns = 0;
  int foreign_turns = 0;
  int evt_count = 0;
  int enq_segments = 0;
  int deq_segments = 0;

  // deletes
  int d_flow[$];
  int d_count[$];
  int d_segs[$];
  longint del_issued[256];
  longint del_finished[256];
  int skip_flow[$];
  int skip_segs[$];
  int skip_head_segs[$];
  int del_register = 0;

  // register accesses
  bit csr_pending = 1'b0;
  int csr_answers = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic int range(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  function automatic logic [7:0] packet_byte(int id, int index);
    if (index == 0) return 8'(id) ^ 8'h5a;
    if (index == 1) return 8'(id >> 8);
    return 8'(id * 37 + index * 101 + (index >> 3) * 13 + (id >> 4));
  endfunction

  function automatic int segments_of(int bytes);
    return (bytes + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

  function automatic logic [127:0] beat_data(int id, int offset);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      if (offset + i < p_bytes[id]) data[8*i +: 8] = packet_byte(id, offset + i);
      else data[8*i +: 8] = 8'($urandom);
    end
    return data;
  endfunction

  function automatic logic [15:0] keep_of(int bytes);
    return (bytes >= 16) ? 16'hffff : 16'((32'd1 << bytes) - 1);
  endfunction

  // new packet for the enqueue driver
  function automatic int add_packet(int flow, int bytes, int abort_before, bit expect_drop);
    int id = next_id;
    next_id++;
    p_flow[id] = flow;
    p_bytes[id] = bytes;
    job_id.push_back(id);
    job_abort.push_back(abort_before);
    job_drop.push_back(expect_drop);
    if (abort_before != 0) occupancy += abort_before;
    else if (!expect_drop) occupancy += segments_of(bytes);
    return id;
  endfunction

  function automatic int random_bytes();
    int pick = range(0, 99);
    if (short_packets) return range(1, 64);
    if (pick < 40) return range(1, 64);
    if (pick < 75) return range(65, 320);
    if (pick < 95) return range(321, 1024);
    return range(1025, MAX_PACKET_BYTES);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // model state after a reset of the partition
  function automatic void clear_model();
    job_id.delete();
    job_abort.delete();
    job_drop.delete();
    cur_id = -1;
    cur_second = 1'b0;
    staging_credit = 0;
    credit_pulses = 0;
    first_credit_cycle = -1;
    occupancy = 0;
    released_at.delete();
    released_segs.delete();
    sent_free_at.delete();
    sent_free_segs.delete();
    for (int f = 0; f < 256; f++) begin
      flow_q[f].delete();
      listed[f] = 1'b0;
      in_turn[f] = 1'b0;
      held_evt[f] = 1'b0;
      del_issued[f] = -1000;
      del_finished[f] = -1000;
    end
    active_q.delete();
    for (int c = 0; c < 4; c++) begin
      turn_q[c].delete();
      port_q[c].delete();
      last_end[c] = 0;
    end
    merge_carrier.delete();
    merge_turn.delete();
    merge_last.delete();
    words_received = 0;
    credits_returned = 0;
    open_segment_carrier = -1;
    d_flow.delete();
    d_count.delete();
    d_segs.delete();
    skip_flow.delete();
    skip_segs.delete();
    skip_head_segs.delete();
    del_register = 0;
    stored_packets = 0;
    dequeued_packets = 0;
    dropped_packets = 0;
  endfunction

  // find the packet that a turn starts with, taking packets skipped by deletes
  function automatic int start_packet(int turn, logic [127:0] data, logic [15:0] keep);
    int f = t_flow[turn];
    int match = -1;
    int segs = 0;
    int head_segs = 0;
    for (int j = 0; j < flow_q[f].size() && match < 0; j++) begin
      int id = flow_q[f][j];
      int first = (p_bytes[id] < 16) ? p_bytes[id] : 16;
      bit same = (keep == keep_of(first));
      for (int i = 0; i < first; i++)
        if (data[8*i +: 8] != packet_byte(id, i)) same = 1'b0;
      if (same) match = j;
    end
    if (match < 0) begin
      fail($sformatf("flow %0d: turn %0d sent a packet that is not stored (%0d stored)", f, turn,
                     flow_q[f].size()));
      return -1;
    end
    if (match > 0) begin
      if (d_flow.size() == 0 && del_issued[f] < 0) begin
        fail($sformatf("flow %0d: %0d packets lost before packet %0d", f, match, flow_q[f][match]));
      end
      for (int j = 0; j < match; j++) begin
        head_segs = segs;
        segs += segments_of(p_bytes[flow_q[f][0]]);
        occupancy -= segments_of(p_bytes[flow_q[f][0]]);
        void'(flow_q[f].pop_front());
      end
      skip_flow.push_back(f);
      skip_segs.push_back(segs);
      skip_head_segs.push_back(head_segs);
    end
    return flow_q[f].pop_front();
  endfunction

  // one word at the merge input
  function automatic void take_word();
    int c = int'(seg_carrier);
    int turn;
    int f;
    int allow_left;
    int budget_left;
    bit [3:0] go_then = go_history[(cycle - 2) % 8];

    if (words_received - credits_returned >= MERGE_WORDS) begin
      fail($sformatf("word sent with no merge credit (%0d words, %0d credits returned)", words_received,
                     credits_returned));
    end
    words_received++;
    if (port_q[c].size() == 0) begin
      fail($sformatf("word for carrier %0d, which has no turn on the slice", c));
      return;
    end
    turn = port_q[c][0];
    f = t_flow[turn];
    if (t_first_word[turn] < 0) t_first_word[turn] = cycle;
    foreach (turn_q[c][i]) begin
      if (turn_q[c][i] == turn) break;
      if (!t_local[turn_q[c][i]] || !t_port_done[turn_q[c][i]])
        fail($sformatf("turn %0d of carrier %0d sent before its turn was current", turn, c));
    end
    if (!go_then[c]) fail($sformatf("turn %0d sent a word while seg_go[%0d] was low", turn, c));
    if (open_segment_carrier >= 0 && open_segment_carrier != c)
      fail($sformatf("carrier %0d word inside a segment of carrier %0d", c, open_segment_carrier));

    if (seg_keep == 0) begin
      if (!seg_turn_last || t_segs[turn] != 0 || t_pkt[turn] >= 0)
        fail($sformatf("turn %0d: word without data (turn end %0b) after %0d segments, last data word at cycle %0d, next packet of flow %0d stored at cycle %0d, delete of the flow from cycle %0d to %0d",
                       turn, seg_turn_last, t_segs[turn], t_last_data[turn], f, (flow_q[f].size() != 0) ? p_done[flow_q[f][0]] : -1,
                       del_issued[f], del_finished[f]));
    end else begin
      int id;
      int offset;
      int left;
      int beat;
      bit last_of_segment;
      if (t_pkt[turn] < 0) begin
        allow_left = t_allow[turn] - t_bytes[turn];
        budget_left = t_budget[turn] - t_segs[turn];
        if (allow_left <= 0 || budget_left < MAX_PACKET_SEGMENTS)
          fail($sformatf("turn %0d started a packet with allowance %0d and budget %0d left", turn, allow_left,
                         budget_left));
        t_pkt[turn] = start_packet(turn, seg_data, seg_keep);
        t_pbyte[turn] = 0;
        if (t_pkt[turn] < 0) return;
      end
      id = t_pkt[turn];
      offset = t_pbyte[turn];
      left = p_bytes[id] - offset;
      beat = (left < 16) ? left : 16;
      last_of_segment = (offset % 32 == 16) || (left <= 16);
      if (seg_keep != keep_of(beat))
        fail($sformatf("packet %0d byte %0d: keep %h, expected %h", id, offset, seg_keep, keep_of(beat)));
      for (int i = 0; i < beat; i++) begin
        if (seg_data[8*i +: 8] != packet_byte(id, offset + i)) begin
          fail($sformatf("packet %0d of flow %0d: byte %0d is %h, expected %h", id, f, offset + i,
                         seg_data[8*i +: 8], packet_byte(id, offset + i)));
          break;
        end
      end
      if (seg_seg_last != last_of_segment)
        fail($sformatf("packet %0d byte %0d: segment end mark %0b", id, offset, seg_seg_last));
      if (seg_pkt_last != (left <= 16))
        fail($sformatf("packet %0d byte %0d: packet end mark %0b", id, offset, seg_pkt_last));
      t_pbyte[turn] = offset + beat;
      t_last_data[turn] = cycle;
      open_segment_carrier = last_of_segment ? -1 : c;
      if (last_of_segment) begin
        t_segs[turn]++;
        deq_segments++;
      end
      if (left <= 16) begin
        t_bytes[turn] += p_bytes[id];
        t_pkt[turn] = -1;
        dequeued_packets++;
        if (release_delay > 0) begin
          sent_free_at.push_back(cycle + range(2, release_delay));
          sent_free_segs.push_back(segments_of(p_bytes[id]));
        end else begin
          occupancy -= segments_of(p_bytes[id]);
        end
      end
      if (seg_turn_last && left > 16) fail($sformatf("turn %0d ended inside packet %0d", turn, id));
    end

    if (seg_turn_last) check_turn_end(turn);
    merge_carrier.push_back(c);
    merge_turn.push_back(turn);
    merge_last.push_back(seg_turn_last);
  endfunction

  function automatic void check_turn_end(int turn);
    int c = t_carrier[turn];
    int f = t_flow[turn];
    int allow_left = t_allow[turn] - t_bytes[turn];
    int budget_left = t_budget[turn] - t_segs[turn];
    longint decided = t_grant[turn];

    if (seg_end_flow != 8'(f)) fail($sformatf("turn %0d: end flow %0d, expected %0d", turn, seg_end_flow, f));
    if (seg_end_bytes != 14'(t_bytes[turn]))
      fail($sformatf("turn %0d: end bytes %0d, expected %0d", turn, seg_end_bytes, t_bytes[turn]));
    if (seg_end_segments != 8'(t_segs[turn]))
      fail($sformatf("turn %0d: end segments %0d, expected %0d", turn, seg_end_segments, t_segs[turn]));
    if (seg_end_deficit != 14'(allow_left))
      fail($sformatf("turn %0d: end deficit %0d, expected %0d", turn, $signed(seg_end_deficit), allow_left));
    if (seg_end_budget && seg_end_empty)
      fail($sformatf("turn %0d: ended both empty and on its budget", turn));
    if (seg_end_budget && !(allow_left > 0 && budget_left < MAX_PACKET_SEGMENTS))
      fail($sformatf("turn %0d: budget end with allowance %0d and budget %0d left", turn, allow_left,
                     budget_left));
    if (!seg_end_empty && allow_left > 0 && !seg_end_budget)
      fail($sformatf("turn %0d: ended with allowance %0d left, neither empty nor on its budget", turn,
                     allow_left));
    if (seg_end_empty) begin
      foreach (flow_q[f][i]) begin
        if (p_done[flow_q[f][i]] + LINK_WINDOW < decided && del_finished[f] < p_done[flow_q[f][i]])
          fail($sformatf("turn %0d: ended empty, but packet %0d of flow %0d was stored at cycle %0d", turn,
                         flow_q[f][i], f, p_done[flow_q[f][i]]));
      end
    end else if (flow_q[f].size() == 0 && del_issued[f] < t_grant[turn]) begin
      fail($sformatf("turn %0d: ended not empty, but flow %0d holds no packet", turn, f));
    end
    if (seg_end_budget) budget_turns++;
    if (seg_end_empty) empty_turns++;
    t_port_done[turn] = 1'b1;
    t_empty[turn] = seg_end_empty;
    void'(port_q[c].pop_front());
  endfunction

  // turn end at the merge output
  function automatic void end_turn(int turn);
    int c = t_carrier[turn];
    int f = t_flow[turn];
    if (turn_q[c].size() == 0 || turn_q[c][0] != turn) begin
      fail($sformatf("turn %0d left the merge out of grant order", turn));
      return;
    end
    void'(turn_q[c].pop_front());
    last_end[c] = cycle;
    turns_done++;
    if (!t_local[turn]) return;
    in_turn[f] = 1'b0;
    if (t_empty[turn]) begin
      listed[f] = held_evt[f];
      if (held_evt[f]) active_q.push_back(f);
    end else begin
      if (held_evt[f]) fail($sformatf("flow %0d: activation while listed", f));
      active_q.push_back(f);
    end
    held_evt[f] = 1'b0;
  endfunction

  function automatic bit go_of(int c);
    return turn_q[c].size() != 0 && t_local[turn_q[c][0]];
  endfunction

  function automatic void front_changed(int c);
    if (turn_q[c].size() != 0 && !t_local[turn_q[c][0]] && t_ends_at[turn_q[c][0]] < 0)
      t_ends_at[turn_q[c][0]] = cycle + range(4, 60);
  endfunction

  function automatic void grant(int c);
    int turn = next_turn;
    bit foreign = range(0, 99) < foreign_percent;
    int flow = -1;
    int slot = -1;
    if (!foreign) begin
      foreach (active_q[i]) begin
        if (slot < 0 && ((active_q[i] >> 3) & 3) == c) slot = i;
      end
      if (slot < 0) return;
      flow = active_q[slot];
      active_q.delete(slot);
      in_turn[flow] = 1'b1;
    end
    next_turn++;
    t_flow[turn] = flow;
    t_carrier[turn] = c;
    t_allow[turn] = (range(0, 99) < small_allow_percent) ? range(1, 96) : range(97, 6000);
    t_budget[turn] = (range(0, 3) == 0) ? range(64, 80) : range(64, 255);
    t_local[turn] = !foreign;
    t_grant[turn] = cycle;
    t_ends_at[turn] = -1;
    t_bytes[turn] = 0;
    t_segs[turn] = 0;
    t_pkt[turn] = -1;
    t_pbyte[turn] = 0;
    t_last_data[turn] = cycle;
    t_first_word[turn] = -1;
    t_port_done[turn] = 1'b0;
    t_empty[turn] = 1'b0;
    turn_q[c].push_back(turn);
    front_changed(c);
    if (foreign) begin
      foreign_turns++;
      return;
    end
    port_q[c].push_back(turn);
    deq_valid <= 1'b1;
    deq_flow <= 8'(flow);
    deq_carrier <= 2'(c);
    deq_allow <= 14'(t_allow[turn]);
    deq_budget <= 8'(t_budget[turn]);
  endfunction

  // enqueue driver
  function automatic void drive_enqueue();
    int offset;
    int left;
    int seg_bytes;
    enq_valid <= 1'b0;
    enq_abort <= 1'b0;
    if (enq_credit) begin
      staging_credit++;
      credit_pulses++;
      if (first_credit_cycle < 0) first_credit_cycle = cycle;
      if (staging_credit > SEG_FIFO_WORDS) fail("more staging credit than staging words");
      if (credit_pulses <= SEG_FIFO_WORDS && cycle != first_credit_cycle + credit_pulses - 1)
        fail("initial staging credits not one a cycle");
    end

    if (cur_second) begin
      offset = cur_seg * 32 + 16;
      left = p_bytes[cur_id] - cur_seg * 32;
      enq_valid <= 1'b1;
      enq_data <= beat_data(cur_id, offset);
      enq_seg_last <= 1'b1;
      cur_second = 1'b0;
      cur_seg++;
      if (cur_seg == cur_nseg) finish_packet();
      return;
    end

    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (staging_credit == 0 || range(0, 99) < enq_gap_percent) return;
    if (cur_id < 0) begin
      if (job_id.size() == 0) return;
      cur_id = job_id.pop_front();
      cur_abort = job_abort.pop_front();
      cur_drop = job_drop.pop_front();
      cur_seg = 0;
      cur_nseg = segments_of(p_bytes[cur_id]);
      cur_paused = 1'b0;
    end

    // ingress data may stall inside a packet, which leaves the staging FIFO empty with the packet open
    if (last_segment_pause > 0 && !cur_paused && cur_nseg > 1 && cur_seg == cur_nseg - 1) begin
      cur_paused = 1'b1;
      pause_left = last_segment_pause - 1;
      return;
    end
    staging_credit--;
    enq_segments++;
    enq_valid <= 1'b1;
    enq_flow <= 8'(p_flow[cur_id]);
    if (cur_abort != 0 && cur_seg == cur_abort) begin
      enq_seg_last <= 1'b1;
      enq_abort <= 1'b1;
      enq_pkt_first <= 1'b0;
      enq_pkt_last <= 1'b0;
      enq_data <= {4{$urandom}};
      released_at.push_back(int'(cycle) + abort_release);
      released_segs.push_back(cur_abort);
      cur_id = -1;
      return;
    end
    offset = cur_seg * 32;
    left = p_bytes[cur_id] - offset;
    seg_bytes = (left < 32) ? left : 32;
    enq_data <= beat_data(cur_id, offset);
    enq_bytes <= 6'(seg_bytes);
    enq_pkt_first <= (cur_seg == 0);
    enq_pkt_last <= (cur_seg == cur_nseg - 1);
    if (seg_bytes <= 16) begin
      enq_seg_last <= 1'b1;
      cur_seg++;
      if (cur_seg == cur_nseg) finish_packet();
    end else begin
      enq_seg_last <= 1'b0;
      cur_second = 1'b1;
    end
  endfunction

  function automatic void finish_packet();
    p_done[cur_id] = cycle;
    if (cur_drop) begin
      dropped_packets++;
    end else begin
      flow_q[p_flow[cur_id]].push_back(cur_id);
      stored_packets++;
    end
    cur_id = -1;
  endfunction

  // port checks, merge and scheduler
  always @(posedge clk) begin
    cycle++;
    // from a random start the power-on reset has no falling edge and acts only at the first clock edge, so it is
    // judged from the second
    if (!rst_n || model_reset) begin
      if (!rst_n && cycle > 1 && (enq_credit || del_ready || seg_valid || evt_valid || csr_rvalid))
        fail($sformatf("output active in reset: credit %0b ready %0b seg %0b evt %0b csr %0b", enq_credit,
                       del_ready, seg_valid, evt_valid, csr_rvalid));
    end else begin
      deq_valid <= 1'b0;
      seg_credit <= 1'b0;

      if (first_credit_cycle < 0 && (seg_valid || evt_valid || csr_rvalid || (del_ready && cycle <= release_cycle + SLICE_FLOWS)))
        fail($sformatf("output active before initialisation ended: seg %0b evt %0b csr %0b ready %0b", seg_valid,
                       evt_valid, csr_rvalid, del_ready));
      if (csr_rvalid) begin
        csr_answers++;
        if (!csr_pending) fail("csr_rvalid without an access");
      end

      // activations
      if (evt_valid) begin
        int f;
        f = int'(evt_flow);
        evt_count++;
        if (flow_q[f].size() == 0 && del_issued[f] + 64 < cycle)
          fail($sformatf("activation of flow %0d, which holds no packet", f));
        if (in_turn[f]) begin
          if (held_evt[f]) fail($sformatf("flow %0d: second activation during one turn", f));
          held_evt[f] = 1'b1;
        end else if (listed[f]) begin
          fail($sformatf("activation of flow %0d, which is listed", f));
        end else begin
          listed[f] = 1'b1;
          active_q.push_back(f);
        end
      end

      if (seg_valid) take_word();

      // merge output
      if (merge_turn.size() != 0 && ((!credit_hold && range(0, 99) < drain_percent) || manual_credits > 0))
      begin
        int c;
        int turn;
        bit last;
        c = merge_carrier.pop_front();
        turn = merge_turn.pop_front();
        last = merge_last.pop_front();
        seg_credit <= 1'b1;
        credits_returned++;
        if (manual_credits > 0) manual_credits--;
        if (last) begin
          end_turn(turn);
          front_changed(c);
        end
      end

      // turns held by other slices
      for (int c = 0; c < 4; c++) begin
        if (turn_q[c].size() != 0 && !t_local[turn_q[c][0]] && cycle >= t_ends_at[turn_q[c][0]]) begin
          end_turn(turn_q[c][0]);
          front_changed(c);
        end
      end

      // grants, one a cycle, two turns a carrier at most
      if (forced_grant >= 0) begin
        grant(forced_grant);
        forced_grant = -1;
      end else if (grants_on && range(0, 99) < grant_percent) begin
        int c;
        c = range(0, 3);
        if (turn_q[c].size() < 2 && cycle >= last_end[c] + 2) grant(c);
      end

      for (int c = 0; c < 4; c++) seg_go[c] <= go_of(c);
      for (int c = 0; c < 4; c++) go_history[cycle % 8][c] = go_of(c);

      while (sent_free_at.size() != 0 && sent_free_at[0] <= cycle) begin
        occupancy -= sent_free_segs.pop_front();
        void'(sent_free_at.pop_front());
      end
      while (released_at.size() != 0 && released_at[0] <= cycle) begin
        occupancy -= released_segs.pop_front();
        void'(released_at.pop_front());
      end

      drive_enqueue();
      if (verbose && cycle % 2000 == 0)
        $display("%0d: occ %0d jobs %0d cur %0d credit %0d words %0d/%0d active %0d turns %0d %0d %0d %0d stored %0d sent %0d",
          cycle, occupancy, job_id.size(), cur_id, staging_credit, words_received, credits_returned, active_q.size(),
          turn_q[0].size(), turn_q[1].size(), turn_q[2].size(), turn_q[3].size(), stored_packets, dequeued_packets);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic csr_access(bit write, int register, int wdata, output int rdata);
    int waited = 0;
    @(posedge clk);
    csr_answers = 0;
    csr_pending = 1'b1;
    csr_valid <= 1'b1;
    csr_write <= write;
    csr_addr <= 4'(register);
    csr_wdata <= 16'(wdata);
    @(posedge clk);
    csr_valid <= 1'b0;
    while (!csr_rvalid && waited < 10) begin
      @(posedge clk);
      waited++;
    end
    rdata = int'(csr_rdata);
    if (verbose != 0) $display("%0d: register %0d %s %0d", cycle, register, write ? "written" : "reads", write ? wdata : rdata);
    if (!csr_rvalid) fail($sformatf("register %0d: no answer within 10 cycles", register));
    wait_cycles(2);
    if (csr_answers != 1) fail($sformatf("register %0d: %0d answers", register, csr_answers));
    csr_pending = 1'b0;
  endtask

  task automatic expect_register(int register, int value);
    int data;
    csr_access(1'b0, register, 0, data);
    if (data != (value & 16'hffff))
      fail($sformatf("register %0d reads %0d, expected %0d", register, data, value & 16'hffff));
  endtask

  task automatic write_register(int register, int value);
    int data;
    csr_access(1'b1, register, value, data);
  endtask

  // a delete, and the segments it took from DEL_SEGMENTS
  task automatic range_delete(int flow, int count);
    int waited = 0;
    int now;
    while (!del_ready) @(posedge clk);
    del_issued[flow] = cycle;
    del_finished[flow] = 64'h7fff_ffff_ffff;
    del_valid <= 1'b1;
    del_flow <= 8'(flow);
    del_count <= 9'(count);
    @(posedge clk);
    del_valid <= 1'b0;
    wait_cycles(4);
    while (!del_ready && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (!del_ready) fail($sformatf("delete of flow %0d did not end", flow));
    del_finished[flow] = cycle;
    wait_cycles(8);
    csr_access(1'b0, DEL_SEGMENTS, 0, now);
    d_flow.push_back(flow);
    d_count.push_back((count == 0) ? 256 : count);
    d_segs.push_back((now - del_register) & 16'hffff);
    del_register = now;
  endtask

  task automatic wait_enqueue_idle();
    int waited = 0;
    while ((job_id.size() != 0 || cur_id >= 0 || staging_credit != SEG_FIFO_WORDS) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail("enqueue did not finish");
    wait_cycles(LINK_WINDOW);
  endtask

  // serve every listed flow until the slice is empty
  task automatic drain(int limit);
    int waited = 0;
    int quiet = 0;
    bit busy = 1'b1;
    grants_on = 1'b1;
    credit_hold = 1'b0;
    while (quiet < LINK_WINDOW && waited < limit) begin
      @(posedge clk);
      waited++;
      busy = job_id.size() != 0 || cur_id >= 0 || active_q.size() != 0 || merge_turn.size() != 0;
      for (int c = 0; c < 4; c++) if (turn_q[c].size() != 0) busy = 1'b1;
      for (int f = 0; f < 256; f++) if (listed[f]) busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
    end
    if (busy) fail($sformatf("slice not drained after %0d cycles", limit));
    wait_cycles(16);
    reconcile();
  endtask

  // packets never dequeued must be the deleted ones, run by run
  function automatic void reconcile();
    for (int f = 0; f < 256; f++) begin
      if (flow_q[f].size() != 0) begin
        int segs = 0;
        int head_segs = 0;
        foreach (flow_q[f][i]) begin
          head_segs = segs;
          segs += segments_of(p_bytes[flow_q[f][i]]);
        end
        occupancy -= segs;
        skip_flow.push_back(f);
        skip_segs.push_back(segs);
        skip_head_segs.push_back(head_segs);
        flow_q[f].delete();
      end
    end
    for (int f = 0; f < 256; f++) begin
      int deletes[$];
      int runs[$];
      foreach (d_flow[i]) if (d_flow[i] == f && d_segs[i] != 0) deletes.push_back(i);
      foreach (skip_flow[i]) if (skip_flow[i] == f) runs.push_back(i);
      while (runs.size() != 0) begin
        int run = runs.pop_front();
        int taken = 0;
        int first = -1;
        int count = 0;
        while (taken < skip_segs[run] && deletes.size() != 0) begin
          int d = deletes.pop_front();
          if (first < 0) first = d;
          taken += d_segs[d];
          count++;
        end
        if (taken != skip_segs[run]) begin
          fail($sformatf("flow %0d: %0d segments never dequeued, deletes account for %0d", f, skip_segs[run],
                         taken));
        end else if (count == 1 && skip_head_segs[run] >= d_count[first]) begin
          fail($sformatf("flow %0d: delete of %0d segments took %0d, past the packet holding segment %0d", f,
                         d_count[first], skip_segs[run], d_count[first]));
        end
      end
      if (deletes.size() != 0)
        fail($sformatf("flow %0d: %0d deletes counted segments that were still dequeued", f, deletes.size()));
    end
    skip_flow.delete();
    skip_segs.delete();
    skip_head_segs.delete();
    d_flow.delete();
    d_count.delete();
    d_segs.delete();
  endfunction

  task automatic check_counters(int free);
    expect_register(FREE_SEGMENTS, free);
    expect_register(ENQ_PACKETS, stored_packets);
    expect_register(DEQ_PACKETS, dequeued_packets);
    expect_register(DROP_PACKETS, dropped_packets);
    expect_register(DEL_SEGMENTS, del_register);
  endtask

  task automatic wait_init();
    int waited = 0;
    while (staging_credit < SEG_FIFO_WORDS && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (staging_credit < SEG_FIFO_WORDS) fail("initialisation did not end");
  endtask

  // random traffic on a set of flows with occupancy held under the free list
  task automatic traffic(int packets, int flows, int max_occupancy, int abort_percent);
    int flow_set[$];
    for (int i = 0; i < flows; i++) flow_set.push_back(range(0, 255));
    for (int n = 0; n < packets; n++) begin
      int f = flow_set[range(0, flows - 1)];
      int bytes = random_bytes();
      int waited = 0;
      while (occupancy + segments_of(bytes) > max_occupancy && waited < 20000) begin
        @(posedge clk);
        waited++;
      end
      while (job_id.size() > 4) @(posedge clk);
      if (segments_of(bytes) > 1 && range(0, 99) < abort_percent)
        void'(add_packet(f, bytes, range(1, segments_of(bytes) - 1), 1'b0));
      else
        void'(add_packet(f, bytes, 0, 1'b0));
    end
  endtask

  // core reset, asserted inside a cycle, with every input driven as a transfer while it lasts
  task automatic core_reset(int length);
    int junk_flow;
    #(clk_period_ns * range(1, 9) / 10.0);
    rst_n = 1'b0;
    model_reset = 1'b1;
    repeat (length) begin
      @(posedge clk);
      enq_valid <= 1'b1;
      enq_seg_last <= 1'b1;
      enq_bytes <= 6'd8;
      enq_flow <= 8'(range(0, 255));
      enq_pkt_first <= 1'b1;
      enq_pkt_last <= 1'b1;
      enq_abort <= 1'b0;
      del_valid <= 1'b1;
      del_flow <= 8'(range(0, 255));
      del_count <= 9'd1;
      csr_valid <= 1'b1;
      csr_write <= 1'b1;
      csr_addr <= 4'(FLOW_LIMIT);
      csr_wdata <= 16'd7;
      junk_flow = range(0, 255);
      deq_valid <= 1'b1;
      deq_flow <= 8'(junk_flow);
      deq_carrier <= 2'(junk_flow >> 3);
      deq_allow <= 14'd1000;
      deq_budget <= 8'd128;
      seg_go <= 4'hf;
      seg_credit <= 1'b1;
    end
    @(posedge clk);
    rst_n <= 1'b1;

    // the partition's own reset stage holds its logic in reset for one more cycle
    @(posedge clk);
    if (enq_credit || del_ready || seg_valid || evt_valid || csr_rvalid)
      fail("output active in the cycle after rst_n rose");
    enq_valid <= 1'b0;
    del_valid <= 1'b0;
    csr_valid <= 1'b0;
    deq_valid <= 1'b0;
    seg_go <= 4'h0;
    seg_credit <= 1'b0;
    clear_model();
    release_cycle = cycle;
    csr_pending = 1'b0;
    model_reset = 1'b0;
  endtask

  task automatic check_init_time();
    if (first_credit_cycle - release_cycle < SLICE_FLOWS)
      fail($sformatf("first staging credit %0d cycles after reset", first_credit_cycle - release_cycle));
  endtask

  // tests
  task automatic test_turns();
    wait_init();
    grants_on = 1'b1;
    fork
      traffic(1500, 24, 200, 0);
      begin
        repeat (6) begin
          wait_cycles(range(600, 1500));
          credit_hold = 1'b1;
          wait_cycles(range(40, 200));
          if (words_received - credits_returned > MERGE_WORDS)
            fail("more words than merge credit while seg_credit was held");
          credit_hold = 1'b0;
        end
      end
    join
    drain(40000);
    check_counters(SLICE_SEGMENTS);
    if (budget_turns == 0) fail("no turn ended on its budget");
    if (foreign_turns == 0) fail("no turn of another slice");
  endtask

  // all credit held: exactly MERGE_WORDS words leave, then one for each credit pulse
  task automatic test_credit();
    int f = 8'h13;
    int words_before;
    wait_init();
    repeat (6) void'(add_packet(f, 256, 0, 1'b0));
    wait_enqueue_idle();
    wait_cycles(4);
    if (!listed[f]) fail("no activation for a flow with six packets");
    foreign_percent = 0;
    credit_hold = 1'b1;
    grants_on = 1'b1;
    wait_cycles(300);
    grants_on = 1'b0;
    if (words_received != MERGE_WORDS)
      fail($sformatf("%0d words sent on %0d merge credits", words_received, MERGE_WORDS));
    words_before = words_received;
    manual_credits = 2;
    wait_cycles(40);
    if (words_received != words_before + 2)
      fail($sformatf("two credit pulses let %0d words through", words_received - words_before));
    credit_hold = 1'b0;
    drain(20000);
    check_counters(SLICE_SEGMENTS);
  endtask

  task automatic test_delete();
    int flows[$] = '{8'h21, 8'h42, 8'h63, 8'h84};
    wait_init();

    // deletes of idle flows
    foreach (flows[i]) for (int n = 0; n < 6; n++) void'(add_packet(flows[i], range(1, 200), 0, 1'b0));
    wait_enqueue_idle();
    range_delete(flows[0], 1);
    range_delete(flows[1], 3);
    range_delete(flows[2], 256);
    range_delete(flows[3], 0);
    range_delete(8'h07, 5);
    drain(20000);
    check_counters(SLICE_SEGMENTS);

    // deletes against turns and arriving packets
    small_allow_percent = 0;
    grants_on = 1'b1;
    fork
      traffic(500, 6, 200, 0);
      repeat (40) begin
        int f;
        wait_cycles(range(20, 120));
        f = (active_q.size() != 0) ? active_q[0] : range(0, 255);
        for (int c = 0; c < 4; c++) if (port_q[c].size() != 0 && range(0, 1) == 0) f = t_flow[port_q[c][0]];
        range_delete(f, range(1, 12));
      end
    join
    drain(40000);
    check_counters(SLICE_SEGMENTS);
  endtask

  task automatic test_drops();
    int data;
    wait_init();
    expect_register(FLOW_LIMIT, FLOW_LIMIT_RESET);
    expect_register(FREE_SEGMENTS, SLICE_SEGMENTS);
    write_register(FREE_SEGMENTS, 3);
    write_register(FLOW_LIMIT, 20);
    expect_register(FLOW_LIMIT, 20);

    // flow limit
    void'(add_packet(8'h05, 8 * 32, 0, 1'b0));
    void'(add_packet(8'h05, 8 * 32, 0, 1'b0));
    void'(add_packet(8'h05, 8 * 32, 0, 1'b1));
    void'(add_packet(8'h05, 4 * 32, 0, 1'b0));
    void'(add_packet(8'h05, 1, 0, 1'b1));
    void'(add_packet(8'h06, 20 * 32, 0, 1'b0));
    wait_enqueue_idle();
    check_counters(SLICE_SEGMENTS - 40);

    // aborts leave nothing behind
    void'(add_packet(8'h07, 3 * 32 + 5, 2, 1'b0));
    void'(add_packet(8'h07, 40, 1, 1'b0));
    void'(add_packet(8'h07, 33, 0, 1'b0));
    wait_enqueue_idle();
    check_counters(SLICE_SEGMENTS - 42);
    write_register(FLOW_LIMIT, SLICE_SEGMENTS);

    // free list runs out during a packet
    void'(add_packet(8'h10, MAX_PACKET_BYTES, 0, 1'b0));
    void'(add_packet(8'h11, MAX_PACKET_BYTES, 0, 1'b0));
    void'(add_packet(8'h12, MAX_PACKET_BYTES, 0, 1'b0));
    void'(add_packet(8'h13, MAX_PACKET_BYTES, 0, 1'b1));
    wait_enqueue_idle();
    check_counters(SLICE_SEGMENTS - 42 - 192);
    void'(add_packet(8'h14, 21 * 32, 0, 1'b0));
    wait_enqueue_idle();
    check_counters(1);
    void'(add_packet(8'h15, 1, 0, 1'b0));
    void'(add_packet(8'h16, 1, 0, 1'b1));
    void'(add_packet(8'h16, 40, 1, 1'b0));
    // its first segment finds the free list empty, which drops and counts it before the abort marker
    dropped_packets++;
    wait_enqueue_idle();
    check_counters(0);

    drain(40000);
    check_counters(SLICE_SEGMENTS);
    csr_access(1'b0, DROP_PACKETS, 0, data);

    // four maximum packets fill the free list exactly, and the last segment takes the last free one after a
    // stall that leaves a single free segment with the packet open
    grants_on = 1'b0;
    last_segment_pause = 20;
    for (int i = 0; i < 4; i++) void'(add_packet(8'h30 + i, MAX_PACKET_BYTES, 0, 1'b0));
    wait_enqueue_idle();
    last_segment_pause = 0;
    check_counters(0);
    drain(40000);
    check_counters(SLICE_SEGMENTS);

    // free list held near empty: every segment that a turn returns is taken again by a short packet, and chains
    // returned by abort markers wait behind the chains of sent packets. The bench counts a sent segment as free only
    // a few cycles after its packet has left, and an aborted one 12 cycles after its marker, so that nothing drops.
    grants_on = 1'b0;
    for (int i = 0; i < SLICE_SEGMENTS; i++) void'(add_packet(8'h40 + i % 32, range(1, SEGMENT_BYTES), 0, 1'b0));
    wait_enqueue_idle();
    check_counters(0);
    release_delay = 3;
    abort_release = 12;
    small_allow_percent = 100;
    foreign_percent = 0;
    grant_percent = 100;
    drain_percent = 100;
    enq_gap_percent = 0;
    grants_on = 1'b1;
    for (int n = 0; n < 600; n++) begin
      bit abort = range(0, 99) < 30;
      while (occupancy + (abort ? 2 : 1) > SLICE_SEGMENTS || job_id.size() > 2) @(posedge clk);
      if (abort) void'(add_packet(8'h40 + range(0, 31), range(SEGMENT_BYTES + 1, 2 * SEGMENT_BYTES), 1, 1'b0));
      else void'(add_packet(8'h40 + range(0, 31), range(1, SEGMENT_BYTES), 0, 1'b0));
    end
    wait_enqueue_idle();
    drain(40000);
    release_delay = 0;
    abort_release = 64;
    wait_cycles(64);
    check_counters(SLICE_SEGMENTS);
  endtask

  task automatic test_reset();
    wait_init();
    check_init_time();
    expect_register(FREE_SEGMENTS, SLICE_SEGMENTS);
    for (int round = 0; round < 2; round++) begin
      grants_on = 1'b1;
      fork
        begin
          range_delete(range(0, 255), 4);
          traffic(400, 16, 200, 10);
        end
        wait_cycles(range(300, 1500));
      join_any
      disable fork;
      core_reset(4);
      wait_init();
      check_init_time();
      check_counters(SLICE_SEGMENTS);
      expect_register(FLOW_LIMIT, FLOW_LIMIT_RESET);
    end

    // first cycle after initialisation
    core_reset(4);
    void'(add_packet(8'h2a, 100, 0, 1'b0));
    wait_init();
    check_init_time();
    wait_cycles(300);
    foreign_percent = 0;
    traffic(200, 16, 200, 10);
    drain(40000);
    check_counters(SLICE_SEGMENTS);
  endtask

  // grant to first word with nothing contending: slice input register at cycle 1, output register at cycle 6
  localparam int GRANT_LATENCY = 7;

  task automatic test_line_rate();
    int first_id;
    int second_id;
    longint start_cycle;
    int start_segments;
    longint took;
    int sent;
    wait_init();
    foreign_percent = 0;
    small_allow_percent = 0;
    drain_percent = 100;
    enq_gap_percent = 0;

    // latency of an idle slice, each carrier
    for (int round = 0; round < 8; round++) begin
      int c = round % 4;
      int f = (range(0, 7) << 5) | (c << 3) | range(0, 7);
      int turn;
      void'(add_packet(f, range(1, 200), 0, 1'b0));
      wait_enqueue_idle();
      wait_cycles(range(0, 7));
      turn = next_turn;
      forced_grant = c;
      wait_cycles(GRANT_LATENCY + 20);
      if (next_turn != turn + 1) fail($sformatf("no grant for carrier %0d", c));
      if (t_first_word[turn] - t_grant[turn] != GRANT_LATENCY)
        fail($sformatf("turn %0d of carrier %0d: first word %0d cycles after its grant, expected %0d", turn, c,
                       t_first_word[turn] - t_grant[turn], GRANT_LATENCY));
      drain(2000);
      grants_on = 1'b0;
    end

    // backlog of two maximum packets, then two more arriving at line rate while the backlog is sent
    void'(add_packet(8'h01, MAX_PACKET_BYTES, 0, 1'b0));
    void'(add_packet(8'h09, MAX_PACKET_BYTES, 0, 1'b0));
    wait_enqueue_idle();
    wait_cycles(100);
    grants_on = 1'b1;
    grant_percent = 100;
    first_id = add_packet(8'h12, MAX_PACKET_BYTES, 0, 1'b0);
    second_id = add_packet(8'h12, MAX_PACKET_BYTES, 0, 1'b0);

    // with the lead from 0, enqueue wins every contested slot for one maximum packet
    while (cur_id != first_id) @(posedge clk);
    start_cycle = cycle;
    while (!p_done.exists(first_id)) @(posedge clk);
    took = cycle - start_cycle;
    $display("line_rate: %0d segments in %0d cycles with the lead from 0", MAX_PACKET_SEGMENTS, took);
    if (took > MAX_PACKET_SEGMENTS * 22 / 10)
      fail($sformatf("a maximum packet took %0d cycles with the lead from 0", took));

    // once the lead is reached the slots alternate, and the last 32 segments are timed
    while (!(cur_id == second_id && cur_seg >= 32)) @(posedge clk);
    start_cycle = cycle;
    start_segments = deq_segments;
    while (!p_done.exists(second_id)) @(posedge clk);
    took = cycle - start_cycle;
    sent = deq_segments - start_segments;
    $display("line_rate: 32 segments in %0d cycles, %0d segments sent meanwhile", took, sent);
    if (took > 32 * 44 / 10 || sent * 44 < took * 10)
      fail($sformatf("32 segments in %0d cycles and %0d sent, expected one of each in four cycles", took, sent));
    drain(40000);
    check_counters(SLICE_SEGMENTS);
  endtask

  // short packets at full rate, with deletes waiting behind links and turn ends at the flow table
  task automatic test_delete_busy();
    wait_init();
    short_packets = 1'b1;
    enq_gap_percent = 0;
    small_allow_percent = 50;
    grant_percent = 100;
    foreign_percent = 10;
    grants_on = 1'b1;
    fork
      traffic(1200, 24, 200, 0);
      repeat (120) begin
        int f;
        wait_cycles(range(2, 40));
        f = (active_q.size() != 0) ? active_q[range(0, active_q.size() - 1)] : range(0, 255);
        range_delete(f, range(1, 3));
      end
    join
    foreign_percent = 0;
    drain(40000);
    check_counters(SLICE_SEGMENTS);
  endtask

  // line rate: enqueue and dequeue contend for every slot, so each side must get one slot in two
  task automatic test_workload();
    localparam int SettleCycles = 1500;
    localparam int WindowCycles = 8000;
    bit traffic_done = 1'b0;
    wait_init();
    enq_gap_percent = 0;
    drain_percent = 100;
    foreign_percent = 0;
    small_allow_percent = 0;
    grant_percent = 100;
    grants_on = 1'b1;
    fork
      begin
        traffic(900, 16, 240, 0);
        traffic_done = 1'b1;
      end
      begin
        int enq_start;
        int deq_start;
        real start_ns;
        real enq_rate;
        real deq_rate;
        while (deq_segments == 0) @(posedge clk);
        wait_cycles(SettleCycles);
        start_ns = $realtime;
        enq_start = enq_segments;
        deq_start = deq_segments;
        wait_cycles(WindowCycles);
        $display("FIGURE workload_window_start_ns %0.1f", start_ns);
        $display("FIGURE workload_window_end_ns %0.1f", $realtime);
        if (traffic_done) fail("traffic ended inside the workload window");
        enq_rate = real'(WindowCycles) / real'(enq_segments - enq_start);
        deq_rate = real'(WindowCycles) / real'(deq_segments - deq_start);
        $display("workload: %0d segments in, %0d out in %0d cycles, %0.3f and %0.3f cycles a segment",
                 enq_segments - enq_start, deq_segments - deq_start, WindowCycles, enq_rate, deq_rate);
        if (enq_rate > 4.4 || deq_rate > 4.4)
          fail($sformatf("line rate missed: %0.3f cycles a segment in, %0.3f out, against 4.4", enq_rate, deq_rate));
      end
    join
    drain(40000);
    check_counters(SLICE_SEGMENTS);
  endtask

  initial begin
    real watchdog_ns = 4.0e6;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("verbose=%d", verbose));
    void'($urandom(seed));
    clear_model();
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    model_reset = 1'b1;
    wait_cycles(3);
    #(clk_period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n <= 1'b1;
    release_cycle = cycle;
    model_reset = 1'b0;

    case (test_name)
      "workload": test_workload();
      "line_rate": test_line_rate();
      "delete_busy": test_delete_busy();
      "turns": test_turns();
      "credit": test_credit();
      "delete", "delete_race": test_delete();
      "drops": test_drops();
      "reset": test_reset();
      default: fail($sformatf("no test %s", test_name));
    endcase

    $display("%s: %0d packets stored, %0d sent, %0d dropped, %0d turns (%0d empty, %0d on budget, %0d foreign)",
             test_name, stored_packets, dequeued_packets, dropped_packets, turns_done, empty_turns,
             budget_turns, foreign_turns);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
