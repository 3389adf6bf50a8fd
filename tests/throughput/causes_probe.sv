// window of the bench's measure_window call
// The bench's test raises gen_on, waits +causes_settle cycles and then measures +causes_window cycles, both scaled
// as the bench scales them. The probe repeats those waits, so its window opens at the same clock edge and covers
// the cycles whose state is sampled at the next +causes_window edges.
module causes_window (
  input  logic   clk,
  output bit     found,
  output longint first,
  output longint last,
  output longint ingress_segments,
  output longint egress_segments
);
  int settle;
  int window;

  initial begin
    found = 1'b0;
    first = 0;
    last = -1;
    ingress_segments = 0;
    egress_segments = 0;
    if ($value$plusargs("causes_settle=%d", settle) && $value$plusargs("causes_window=%d", window)) begin
      @(posedge $root.olot_tm_tb.gen_on);
      repeat (settle * $root.olot_tm_tb.scale / 100) @(posedge clk);
      first = $root.olot_tm_tb.cycle + 1;
      last = first + window * $root.olot_tm_tb.scale / 100 - 1;
      ingress_segments = -$root.olot_tm_tb.ingress_segments;
      egress_segments = -$root.olot_tm_tb.egress_segments;
      found = 1'b1;
      repeat (window * $root.olot_tm_tb.scale / 100) @(posedge clk);
      ingress_segments += $root.olot_tm_tb.ingress_segments;
      egress_segments += $root.olot_tm_tb.egress_segments;
    end
  end
endmodule

// carrier-cycles of carriers 0 and 1 by the first cause that holds
module scheduler_causes (
  input  logic            clk,
  input  logic            init_done,
  input  logic            grant_issued,
  input  logic [1:0]      grant_carrier,
  input  logic            end_issued,
  input  logic            relist_issued,
  input  logic            activation_issued,
  input  logic            register_issued,
  input  logic [3:0][1:0] turn_valid,
  input  logic [3:0]      candidate_busy,
  input  logic [3:0]      credit_ok,
  input  logic [3:0]      credit_ready,
  input  logic [31:0]     grantable,
  input  logic [3:0][2:0] current_class,
  input  logic [3:0]      candidate_ready
);
  typedef enum int {
    GRANT_ISSUED,
    TWO_TURNS,
    GRANT_IN_PIPELINE,
    CREDIT_UNDER_BUDGET,
    CREDIT_RESERVED,
    NOTHING_GRANTABLE,
    CLASS_MOVING,
    SLOT_TURN_END,
    SLOT_RELIST,
    SLOT_ACTIVATION,
    SLOT_REGISTER,
    SLOT_OTHER_CARRIER,
    OTHER,
    CAUSES
  } cause_t;

  localparam int PROBED = 2;

  bit     found;
  longint first;
  longint last;
  longint ingress_segments;
  longint egress_segments;
  longint count [PROBED][CAUSES];
  longint sampled;
  longint ready_missed;

  causes_window u_window (
    .clk             (clk),
    .found           (found),
    .first           (first),
    .last            (last),
    .ingress_segments(ingress_segments),
    .egress_segments (egress_segments)
  );

  function automatic cause_t classify(int c);
    if (!init_done) return OTHER;
    if (grant_issued && (grant_carrier == 2'(c))) return GRANT_ISSUED;
    if (turn_valid[c] == 2'b11) return TWO_TURNS;
    if (candidate_busy[c]) return GRANT_IN_PIPELINE;
    if (!credit_ready[c] && (grantable[8 * c +: 8] != 8'd0)) begin
      if (!credit_ok[c]) return CREDIT_UNDER_BUDGET;
      return CREDIT_RESERVED;
    end
    if (grantable[8 * c +: 8] == 8'd0) return NOTHING_GRANTABLE;
    if (!grantable[{2'(c), current_class[c]}]) return CLASS_MOVING;
    if (end_issued) return SLOT_TURN_END;
    if (relist_issued) return SLOT_RELIST;
    if (activation_issued) return SLOT_ACTIVATION;
    if (register_issued) return SLOT_REGISTER;
    if (grant_issued) return SLOT_OTHER_CARRIER;
    return OTHER;
  endfunction

  initial begin
    foreach (count[c, k]) count[c][k] = 0;
    sampled = 0;
    ready_missed = 0;
  end

  always @(posedge clk) begin
    if (found && ($root.olot_tm_tb.cycle >= first) && ($root.olot_tm_tb.cycle <= last)) begin
      sampled++;
      for (int c = 0; c < PROBED; c++) begin
        cause_t cause;
        cause = classify(c);
        count[c][cause]++;
        // the scheduler's own candidate term must hold exactly when no cause from TWO_TURNS to CLASS_MOVING does
        if (init_done && (cause != GRANT_ISSUED) && (candidate_ready[c] != (cause >= SLOT_TURN_END))) ready_missed++;
      end
    end
  end

  final begin
    longint total;
    total = 0;
    if (!found) $display("CAUSES no window");
    $display("CAUSES window cycles %0d to %0d, %0d cycles, %0d sampled", first, last, last - first + 1, sampled);
    for (int k = 0; k < CAUSES; k++) begin
      cause_t cause;
      cause = cause_t'(k);
      $display("CAUSE %s %0d %0d", cause.name(), count[0][k], count[1][k]);
      total += count[0][k] + count[1][k];
    end
    $display("CAUSES total %0d", total);
    $display("CAUSES candidate_ready disagreements %0d", ready_missed);
    $display("CAUSES segments ingress %0d egress %0d", ingress_segments, egress_segments);
  end
endmodule

// egress beats of the window, and for a cycle without one whether a turn was open at the merge
module merge_causes (
  input  logic       clk,
  input  logic       eg_tvalid,
  input  logic       pick_valid,
  input  logic       pick_beat,
  input  logic       words_buffered,
  input  logic [3:0] turn_open
);
  bit     found;
  longint first;
  longint last;
  longint ingress_segments;
  longint egress_segments;
  longint port_beats;
  longint beats;
  longint empty_word;
  longint open_waiting;
  longint open_empty;
  longint closed;

  causes_window u_window (
    .clk             (clk),
    .found           (found),
    .first           (first),
    .last            (last),
    .ingress_segments(ingress_segments),
    .egress_segments (egress_segments)
  );

  initial begin
    port_beats = 0;
    beats = 0;
    empty_word = 0;
    open_waiting = 0;
    open_empty = 0;
    closed = 0;
  end

  // a beat picked in one cycle is on eg_tvalid in the next, so the split uses the pick of the same cycle as the turns
  always @(posedge clk) begin
    if (found && ($root.olot_tm_tb.cycle >= first) && ($root.olot_tm_tb.cycle <= last)) begin
      if (eg_tvalid) port_beats++;
      if (pick_beat) beats++;
      else if (pick_valid) empty_word++;
      else if ((turn_open != 4'd0) && words_buffered) open_waiting++;
      else if (turn_open != 4'd0) open_empty++;
      else closed++;
    end
  end

  final begin
    $display("EGRESS port_beats %0d", port_beats);
    $display("EGRESS BEAT_PICKED %0d", beats);
    $display("EGRESS EMPTY_WORD %0d", empty_word);
    $display("EGRESS TURN_OPEN_WORD_WAITING %0d", open_waiting);
    $display("EGRESS TURN_OPEN_NOTHING_BUFFERED %0d", open_empty);
    $display("EGRESS NO_TURN_OPEN %0d", closed);
  end
endmodule

// signals used by name: issue, carrier_pick, end_valid, turn_valid, candidate_busy, credit_ok, credit_ready,
// grantable, current_class and candidate_ready of the scheduler; fill, pick_valid, pick_beat and order_valid of the
// merge
bind scheduler scheduler_causes u_scheduler_causes (
  .clk              (clk),
  .init_done        (init_done),
  .grant_issued     (issue.valid && (issue.kind == OP_GRANT)),
  .grant_carrier    (carrier_pick),
  .end_issued       (issue.valid && (issue.kind == OP_END)),
  .relist_issued    (issue.valid && (issue.kind == OP_APPEND)),
  .activation_issued(issue.valid && (issue.kind == OP_ACTIVATE)),
  .register_issued  (issue.valid && ((issue.kind == OP_FLOW_WRITE) || (issue.kind == OP_FLOW_READ))),
  .turn_valid       (turn_valid),
  .candidate_busy   (candidate_busy),
  .credit_ok        (credit_ok),
  .credit_ready     (credit_ready),
  .grantable        (grantable),
  .current_class    (current_class),
  .candidate_ready  (candidate_ready)
);

bind egress_merge merge_causes u_merge_causes (
  .clk           (clk),
  .eg_tvalid     (eg_tvalid),
  .pick_valid    (pick_valid),
  .pick_beat     (pick_beat),
  .words_buffered((fill[0] != '0) || (fill[1] != '0) || (fill[2] != '0) || (fill[3] != '0)),
  .turn_open     ({order_valid[3][0], order_valid[2][0], order_valid[1][0], order_valid[0][0]})
);
