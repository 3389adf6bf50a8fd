module qm_turn_engine
  import olot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // grants from the boundary register
  input  logic         grant_valid,
  input  logic [7:0]   grant_flow,
  input  logic [1:0]   grant_carrier,
  input  logic [13:0]  grant_allow,
  input  logic [7:0]   grant_budget,
  input  logic         grant_bypass,
  input  logic [3:0]   seg_go,
  input  logic         seg_credit,

  // flow table
  input  logic         read_access,
  input  logic [1:0]   read_access_carrier,
  input  logic [7:0]   read_access_flow,
  input  logic [7:0]   read_raw_head,
  input  logic         read_done,
  input  logic [1:0]   read_done_carrier,
  input  logic [7:0]   read_done_flow,
  input  logic [7:0]   read_done_head,
  input  logic [8:0]   read_done_count,
  output logic         read_req,
  output logic [7:0]   read_flow,
  output logic [1:0]   read_carrier,
  input  logic         read_ack,
  output logic         end_req,
  output logic [7:0]   end_flow,
  output logic [8:0]   end_sent,
  output logic [7:0]   end_next,
  output logic [7:0]   end_last,
  output logic         end_empty,
  output logic         end_chain,
  output logic [7:0]   end_chain_first,
  output logic [8:0]   end_chain_count,
  input  logic         end_ack,
  input  logic         del_hold,
  input  logic [7:0]   del_flow,
  input  logic         del_commit,
  output logic [3:0]   turn_busy,
  output logic [31:0]  turn_flows,

  // data slots
  output logic         slot_req,
  output logic [7:0]   slot_ptr,
  output logic         slot_follow,
  output logic         slot_head,
  input  logic         slot_grant,

  // link table
  input  logic [1:0]   tag_data,
  input  logic [7:0]   data_addr,
  input  logic [14:0]  data_fwd,
  input  logic [7:0]   data_next_raw,
  input  logic         snoop_valid,
  input  logic [7:0]   snoop_addr,
  input  logic [7:0]   snoop_next,

  // merge word for the output register
  output logic         word_valid,
  output logic         word_data,
  output logic [15:0]  word_keep,
  output logic         word_seg_last,
  output logic         word_pkt_last,
  output logic [1:0]   word_carrier,
  output logic         word_turn_last,
  output logic [7:0]   word_end_flow,
  output logic [13:0]  word_end_bytes,
  output logic [7:0]   word_end_segments,
  output logic [13:0]  word_end_deficit,
  output logic         word_end_empty,
  output logic         word_end_budget,
  output logic         deq_packet
);

  localparam logic [1:0] TagDeq = 2'd1;
  localparam int CreditBits = $clog2(MERGE_WORDS + 1) + 1;

  typedef enum logic [1:0] {
    WaitHead,
    Send,
    EmptyEnd
  } turn_state_t;

  typedef struct packed {
    logic        valid;
    turn_state_t state;
    logic        read_req;
    logic        discard;
    logic        end_pushed;
    logic [7:0]  flow;
    logic [13:0] allow;
    logic [7:0]  budget;
    logic [7:0]  ptr;
    logic [8:0]  remaining;
    logic [7:0]  segments;
    logic [13:0] bytes;
    logic [7:0]  packet_first;
    logic [6:0]  packet_count;
  } active_t;

  typedef struct packed {
    logic        valid;
    logic        read_req;
    logic        discard;
    logic        head_valid;
    logic [7:0]  flow;
    logic [13:0] allow;
    logic [7:0]  budget;
    logic [7:0]  head;
    logic [8:0]  count;
  } pending_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] carrier;
    logic       kill;
  } slot_t;

  typedef struct packed {
    logic [7:0] flow;
    logic [8:0] sent;
    logic [7:0] next;
    logic [7:0] last;
    logic       empty;
    logic       chain;
    logic [7:0] chain_first;
    logic [8:0] chain_count;
  } end_t;

  typedef struct packed {
    logic [1:0]  carrier;
    logic [4:0]  bytes;
    logic        pkt_last;
    logic        turn_last;
    logic [7:0]  end_flow;
    logic [13:0] end_bytes;
    logic [7:0]  end_segments;
    logic [13:0] end_deficit;
    logic        end_empty;
    logic        end_budget;
  } beat_t;

  active_t  active_q [4];
  active_t  active_next [4];
  pending_t pending_q [4];
  pending_t pending_next [4];
  slot_t    slot1_q;
  slot_t    slot2_q;
  slot_t    slot3_q;
  beat_t    beat2_q;
  logic     beat2_valid_q;
  logic [3:0] active_valid_q;
  logic [3:0] pending_valid_q;
  logic [3:0] serving_q;
  logic [3:0] serving_next;
  active_t  active_hold_q [4];
  pending_t pending_hold_q [4];
  end_t     end_fifo_q [2];
  logic [1:0] end_count_q;
  logic [CreditBits-1:0] credit_q;
  logic [1:0] rotate_q;

  logic       credit_ready;
  logic [3:0] eligible;
  logic [3:0] follow_ok;
  logic [3:0] head_soon;
  logic [3:0] blocked;
  logic [3:0] in_packet;
  logic       head_kill;
  logic       slot1_head_q;
  logic [1:0] winner;
  logic       winner_found;
  logic [7:0] read_select;
  logic       read_found;

  // retire
  logic        retire;
  logic [1:0]  retire_carrier;
  logic [7:0]  retire_next;
  logic [5:0]  retire_bytes;
  logic        retire_end;
  logic [13:0] allow_new;
  logic [13:0] bytes_new;
  logic [7:0]  segments_new;
  logic [8:0]  budget_left;
  logic [6:0]  packet_count_new;
  logic [8:0]  left_after;
  logic        follow_inflight;
  logic        follow_stale;
  logic        turn_end;
  logic        turn_empty;
  logic        turn_budget;
  logic        two_beats;

  // pushes
  logic        end_push_data;
  logic        end_push_empty;
  logic [1:0]  end_push_carrier;
  end_t        end_entry;
  logic        quiet_emit;
  logic [1:0]  quiet_carrier;
  logic [3:0]  active_free;

  function automatic logic [15:0] keep_mask(input logic [4:0] count);
    logic [15:0] mask;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < count) begin
        mask[i] = 1'b1;
      end
    end
    return mask;
  endfunction

  // a credit still in the input register counts in the cycle it arrives
  assign credit_ready = (credit_q >= CreditBits'(2)) || ((credit_q == CreditBits'(1)) && seg_credit);

  // slot eligibility
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic in1;
      logic in2;
      logic in3;
      in1 = slot1_q.valid && !slot1_q.kill && slot1_q.carrier == 2'(c);
      in2 = slot2_q.valid && !slot2_q.kill && slot2_q.carrier == 2'(c);
      in3 = slot3_q.valid && !slot3_q.kill && slot3_q.carrier == 2'(c);
      // the first segment is read with the head pointer still in the flow
      // table's read register; a stale or empty head kills that read
      blocked[c] = del_hold && del_flow == active_q[c].flow;
      in_packet[c] = active_q[c].valid && (in1 || in2 || in3 || serving_q[c]);
      head_soon[c] = read_access && read_access_carrier == 2'(c) && active_q[c].valid
                     && active_q[c].state == WaitHead && active_q[c].flow == read_access_flow
                     && !active_q[c].discard && !blocked[c] && !in1 && !in2 && !in3;
      follow_ok[c] = in2 && active_q[c].state == Send && active_q[c].remaining != 9'd0;
      eligible[c] = active_q[c].valid && seg_go[c]
                    && (follow_ok[c] || (!in1 && !in2 && !in3 && ((active_q[c].state == Send && (serving_q[c] || !blocked[c])) || head_soon[c])))
                    && credit_ready;
    end
  end

  always_comb begin
    winner = rotate_q;
    winner_found = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] c;
      c = rotate_q + 2'(k);
      if (eligible[c]) begin
        winner = c;
        winner_found = 1'b1;
      end
    end
  end

  assign slot_req = winner_found;
  assign slot_follow = follow_ok[winner];
  assign slot_head = head_soon[winner];
  assign head_kill = read_done && slot1_q.valid && slot1_head_q
                     && (read_done_count == 9'd0 || read_raw_head != read_done_head);
  assign slot_ptr = active_q[winner].ptr;

  // retire of the slot whose link word is back
  assign retire = slot3_q.valid && !slot3_q.kill && tag_data == TagDeq;
  assign retire_carrier = slot3_q.carrier;
  assign retire_next = data_fwd[7:0];
  assign retire_bytes = data_fwd[13:8];
  assign retire_end = data_fwd[14];
  assign allow_new = active_q[retire_carrier].allow - {8'd0, retire_bytes};
  assign bytes_new = active_q[retire_carrier].bytes + {8'd0, retire_bytes};
  assign segments_new = active_q[retire_carrier].segments + 8'd1;
  assign budget_left = {1'b0, active_q[retire_carrier].budget} - {1'b0, segments_new};
  assign packet_count_new = active_q[retire_carrier].packet_count + 7'd1;
  assign follow_inflight = slot1_q.valid && !slot1_q.kill && slot1_q.carrier == retire_carrier;
  assign left_after = active_q[retire_carrier].remaining + {8'd0, follow_inflight};
  assign turn_empty = (left_after == 9'd0);
  assign turn_budget = !turn_empty && !allow_new[13] && allow_new != 14'd0
                       && budget_left < 9'(MAX_PACKET_SEGMENTS);
  assign turn_end = retire && retire_end
                    && (turn_empty || allow_new[13] || allow_new == 14'd0 || turn_budget);
  assign two_beats = retire_bytes > 6'd16;

  // a follow read takes its address from the link word before forwarding. A tail
  // write in the same cycle leaves that address stale, and the follow is killed.
  assign follow_stale = retire && follow_inflight && (retire_next != data_next_raw);

  // each packet sent is taken off its flow, and its chain freed, by one
  // flow table operation; the last one of a turn also carries the turn end
  assign end_push_data = retire && retire_end;
  assign end_entry.flow = end_push_data ? active_q[retire_carrier].flow : active_q[end_push_carrier].flow;
  assign end_entry.sent = end_push_data ? {2'd0, packet_count_new} : 9'd0;
  assign end_entry.next = retire_next;
  assign end_entry.last = data_addr;
  assign end_entry.empty = end_push_data ? (turn_end && turn_empty) : 1'b1;
  assign end_entry.chain = end_push_data;
  assign end_entry.chain_first = active_q[retire_carrier].packet_first;
  assign end_entry.chain_count = {2'd0, packet_count_new};

  // empty turns ask for their turn end one at a time
  always_comb begin
    end_push_empty = 1'b0;
    end_push_carrier = 2'd0;
    if (!end_push_data && end_count_q == 2'd0) begin
      for (int c = 3; c >= 0; c--) begin
        if (active_q[c].valid && active_q[c].state == EmptyEnd && !active_q[c].end_pushed) begin
          end_push_empty = 1'b1;
          end_push_carrier = 2'(c);
        end
      end
    end
  end

  // data-less turn end word in a cycle without a beat
  always_comb begin
    quiet_emit = 1'b0;
    quiet_carrier = 2'd0;
    if (!retire && !beat2_valid_q && !slot_grant && credit_q != '0) begin
      for (int c = 3; c >= 0; c--) begin
        if (active_q[c].valid && active_q[c].state == EmptyEnd && active_q[c].end_pushed && seg_go[c]) begin
          quiet_emit = 1'b1;
          quiet_carrier = 2'(c);
        end
      end
    end
  end

  // grant reads that did not go straight to the pins
  always_comb begin
    read_select = '0;
    read_found = 1'b0;
    read_flow = '0;
    read_carrier = '0;
    for (int i = 7; i >= 0; i--) begin
      logic        wants;
      logic [7:0]  flow;
      flow = (i < 4) ? active_q[i % 4].flow : pending_q[i % 4].flow;
      wants = (i < 4) ? (active_q[i % 4].valid && active_q[i % 4].state == WaitHead && active_q[i % 4].read_req)
                      : (pending_q[i % 4].valid && pending_q[i % 4].read_req);
      if (wants && !(del_hold && del_flow == flow)) begin
        read_select = 8'd1 << i;
        read_found = 1'b1;
        read_flow = flow;
        read_carrier = 2'(i % 4);
      end
    end
  end

  assign read_req = read_found;

  // context update
  always_comb begin
    active_free = '0;
    for (int c = 0; c < 4; c++) begin
      active_t  a;
      pending_t p;
      logic     new_grant;
      logic     serving;
      a = active_q[c];
      serving = serving_q[c];
      p = pending_q[c];
      new_grant = grant_valid && grant_carrier == 2'(c);

      if (read_ack && read_select[c]) begin
        a.read_req = 1'b0;
      end
      if (read_ack && read_select[c+4]) begin
        p.read_req = 1'b0;
      end

      // head and count from the flow table
      if (read_done && read_done_carrier == 2'(c)) begin
        if (a.valid && a.state == WaitHead && a.flow == read_done_flow && a.discard) begin
          a.discard = 1'b0;
        end else if (a.valid && a.state == WaitHead && a.flow == read_done_flow) begin
          a.ptr = read_done_head;
          a.packet_first = read_done_head;
          a.remaining = read_done_count;
          if (slot1_q.valid && slot1_head_q && slot1_q.carrier == 2'(c) && !head_kill) begin
            a.remaining = read_done_count - 9'd1;
          end
          a.state = (read_done_count == 9'd0) ? EmptyEnd : Send;
        end else if (p.valid && !p.head_valid && p.flow == read_done_flow && p.discard) begin
          p.discard = 1'b0;
        end else if (p.valid && !p.head_valid && p.flow == read_done_flow) begin
          p.head_valid = 1'b1;
          p.head = read_done_head;
          p.count = read_done_count;
        end
      end

      if (slot_grant && winner == 2'(c)) begin
        a.remaining = a.remaining - 9'd1;
      end

      // once a segment is out, a packet stays in service until the turn ends
      if (retire && retire_carrier == 2'(c)) begin
        serving = 1'b1;
        a.ptr = retire_next;
        a.allow = allow_new;
        a.bytes = bytes_new;
        a.segments = segments_new;
        if (retire_end) begin
          a.packet_first = retire_next;
          a.packet_count = 7'd0;
        end else begin
          a.packet_count = packet_count_new;
        end
        if (turn_end) begin
          active_free[c] = 1'b1;
        end
        if (follow_stale && !turn_end) begin
          a.remaining = a.remaining + 9'd1;
        end
      end

      // a delete changed the flow under this turn: read its head again
      if (del_commit && a.valid && a.flow == del_flow) begin
        if (a.state == Send) begin
          a.state = WaitHead;
          a.read_req = 1'b1;
          a.discard = 1'b0;
        end else if (a.state == WaitHead) begin
          a.discard = a.discard | ~a.read_req;
          a.read_req = 1'b1;
        end
      end
      if (del_commit && p.valid && p.flow == del_flow) begin
        p.discard = p.discard | (~p.head_valid & ~p.read_req);
        p.head_valid = 1'b0;
        p.read_req = 1'b1;
      end

      if (end_push_empty && end_push_carrier == 2'(c)) begin
        a.end_pushed = 1'b1;
      end
      if (quiet_emit && quiet_carrier == 2'(c)) begin
        active_free[c] = 1'b1;
      end

      // promotion keeps grant order
      if (!a.valid || active_free[c]) begin
        if (p.valid) begin
          a.valid = 1'b1;
          a.flow = p.flow;
          a.allow = p.allow;
          a.budget = p.budget;
          a.read_req = p.read_req;
          a.discard = p.discard;
          a.end_pushed = 1'b0;
          serving = 1'b0;
          a.ptr = p.head;
          a.packet_first = p.head;
          a.remaining = p.count;
          a.segments = '0;
          a.bytes = '0;
          a.packet_count = '0;
          a.state = !p.head_valid ? WaitHead : (p.count == 9'd0) ? EmptyEnd : Send;
          p.valid = new_grant;
          p.read_req = ~grant_bypass;
          p.discard = 1'b0;
          p.head_valid = 1'b0;
          p.flow = grant_flow;
          p.allow = grant_allow;
          p.budget = grant_budget;
        end else if (new_grant && !a.valid) begin
          a.valid = 1'b1;
          a.flow = grant_flow;
          a.allow = grant_allow;
          a.budget = grant_budget;
          a.read_req = ~grant_bypass;
          a.discard = 1'b0;
          a.end_pushed = 1'b0;
          serving = 1'b0;
          a.segments = '0;
          a.bytes = '0;
          a.packet_count = '0;
          a.state = WaitHead;
        end else begin
          a.valid = 1'b0;
          if (new_grant) begin
            p.valid = 1'b1;
            p.read_req = ~grant_bypass;
            p.discard = 1'b0;
            p.head_valid = 1'b0;
            p.flow = grant_flow;
            p.allow = grant_allow;
            p.budget = grant_budget;
          end
        end
      end else if (new_grant) begin
        p.valid = 1'b1;
        p.read_req = ~grant_bypass;
        p.discard = 1'b0;
        p.head_valid = 1'b0;
        p.flow = grant_flow;
        p.allow = grant_allow;
        p.budget = grant_budget;
      end

      active_next[c] = a;
      pending_next[c] = p;
      serving_next[c] = serving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_valid_q <= '0;
      pending_valid_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        active_valid_q[c] <= active_next[c].valid;
        pending_valid_q[c] <= pending_next[c].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      active_hold_q[c] <= active_next[c];
      pending_hold_q[c] <= pending_next[c];
    end
    serving_q <= serving_next;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      active_q[c] = active_hold_q[c];
      active_q[c].valid = active_valid_q[c];
      pending_q[c] = pending_hold_q[c];
      pending_q[c].valid = pending_valid_q[c];
    end
  end

  // slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_q <= '0;
      slot2_q <= '0;
      slot3_q <= '0;
      slot1_head_q <= 1'b0;
      rotate_q <= '0;
    end else begin
      slot1_q.valid <= slot_grant;
      slot1_q.carrier <= winner;
      slot1_head_q <= slot_grant & slot_head;
      slot1_q.kill <= 1'b0;
      slot2_q <= slot1_q;
      if (((turn_end || follow_stale) && follow_inflight) || head_kill) begin
        slot2_q.kill <= 1'b1;
      end
      slot3_q <= slot2_q;
      if (slot_grant) begin
        rotate_q <= winner + 2'd1;
      end
    end
  end

  // merge credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= CreditBits'(MERGE_WORDS);
    end else begin
      credit_q <= credit_q
                  - (slot_grant ? CreditBits'(2) : '0)
                  - (quiet_emit ? CreditBits'(1) : '0)
                  + (seg_credit ? CreditBits'(1) : '0)
                  + ((retire && !two_beats) ? CreditBits'(1) : '0)
                  + ((slot3_q.valid && slot3_q.kill) ? CreditBits'(2) : '0);
    end
  end

  // turn end requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count_q <= '0;
    end else begin
      end_count_q <= end_count_q + ((end_push_data || end_push_empty) ? 2'd1 : 2'd0) - (end_ack ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      end_t e;
      e = end_fifo_q[i];
      if (end_ack && i == 0) begin
        e = end_fifo_q[1];
      end
      if (e.empty && snoop_valid && snoop_addr == e.last) begin
        e.next = snoop_next;
      end
      if ((end_push_data || end_push_empty) && 2'(i) == end_count_q - (end_ack ? 2'd1 : 2'd0)) begin
        e = end_entry;
      end
      end_fifo_q[i] <= e;
    end
  end

  assign end_req = (end_count_q != 2'd0);
  assign end_flow = end_fifo_q[0].flow;
  assign end_sent = end_fifo_q[0].sent;
  assign end_next = (end_fifo_q[0].empty && snoop_valid && snoop_addr == end_fifo_q[0].last) ? snoop_next
                                                                                           : end_fifo_q[0].next;
  assign end_last = end_fifo_q[0].last;
  assign end_empty = end_fifo_q[0].empty;
  assign end_chain = end_fifo_q[0].chain;
  assign end_chain_first = end_fifo_q[0].chain_first;
  assign end_chain_count = end_fifo_q[0].chain_count;

  // second beat of a two-beat segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat2_valid_q <= 1'b0;
    end else begin
      beat2_valid_q <= retire && two_beats;
    end
  end

  always_ff @(posedge clk) begin
    beat2_q.carrier <= retire_carrier;
    beat2_q.bytes <= 5'(retire_bytes - 6'd16);
    beat2_q.pkt_last <= retire_end;
    beat2_q.turn_last <= turn_end;
    beat2_q.end_flow <= active_q[retire_carrier].flow;
    beat2_q.end_bytes <= bytes_new;
    beat2_q.end_segments <= segments_new;
    beat2_q.end_deficit <= allow_new;
    beat2_q.end_empty <= turn_empty;
    beat2_q.end_budget <= turn_budget;
  end

  // output word
  always_comb begin
    word_valid = 1'b0;
    word_data = 1'b1;
    word_keep = 16'hFFFF;
    word_seg_last = 1'b0;
    word_pkt_last = 1'b0;
    word_carrier = retire_carrier;
    word_turn_last = 1'b0;
    word_end_flow = active_q[retire_carrier].flow;
    word_end_bytes = bytes_new;
    word_end_segments = segments_new;
    word_end_deficit = allow_new;
    word_end_empty = turn_empty;
    word_end_budget = turn_budget;
    if (beat2_valid_q) begin
      word_valid = 1'b1;
      word_keep = keep_mask(beat2_q.bytes);
      word_seg_last = 1'b1;
      word_pkt_last = beat2_q.pkt_last;
      word_carrier = beat2_q.carrier;
      word_turn_last = beat2_q.turn_last;
      word_end_flow = beat2_q.end_flow;
      word_end_bytes = beat2_q.end_bytes;
      word_end_segments = beat2_q.end_segments;
      word_end_deficit = beat2_q.end_deficit;
      word_end_empty = beat2_q.end_empty;
      word_end_budget = beat2_q.end_budget;
    end else if (retire) begin
      word_valid = 1'b1;
      word_keep = two_beats ? 16'hFFFF : keep_mask(retire_bytes[4:0]);
      word_seg_last = !two_beats;
      word_pkt_last = retire_end && !two_beats;
      word_turn_last = turn_end && !two_beats;
    end else if (quiet_emit) begin
      word_valid = 1'b1;
      word_data = 1'b0;
      word_keep = 16'h0000;
      word_carrier = quiet_carrier;
      word_turn_last = 1'b1;
      word_end_flow = active_q[quiet_carrier].flow;
      word_end_bytes = active_q[quiet_carrier].bytes;
      word_end_segments = active_q[quiet_carrier].segments;
      word_end_deficit = active_q[quiet_carrier].allow;
      word_end_empty = 1'b1;
      word_end_budget = 1'b0;
    end
  end

  assign deq_packet = retire && retire_end;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      turn_busy[c] = in_packet[c];
      turn_flows[8*c +: 8] = active_q[c].flow;
    end
  end

endmodule
