module egress_merge
  import olot_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           seg_valid,
  input  logic [3:0][127:0]    seg_data,
  input  logic [3:0][15:0]     seg_keep,
  input  logic [3:0]           seg_seg_last,
  input  logic [3:0]           seg_pkt_last,
  input  logic [3:0][1:0]      seg_carrier,
  input  logic [3:0]           seg_turn_last,
  input  logic [3:0][7:0]      seg_end_flow,
  input  logic [3:0][13:0]     seg_end_bytes,
  input  logic [3:0][7:0]      seg_end_segments,
  input  logic [3:0][13:0]     seg_end_deficit,
  input  logic [3:0]           seg_end_empty,
  input  logic [3:0]           seg_end_budget,
  output logic [3:0]           seg_credit,
  output logic [3:0][3:0]      seg_go,

  input  logic [3:0]           grant_valid,
  input  logic [1:0]           grant_carrier,

  output logic [127:0]         eg_tdata,
  output logic [15:0]          eg_tkeep,
  output logic [1:0]           eg_tdest,
  output logic                 eg_tlast,
  output logic                 eg_tvalid,

  output logic                 end_valid,
  output logic [9:0]           end_flow,
  output logic [13:0]          end_bytes,
  output logic [7:0]           end_segments,
  output logic [13:0]          end_deficit,
  output logic                 end_empty,
  output logic                 end_budget
);

  localparam int PTR_BITS = $clog2(MERGE_WORDS);

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         seg_last;
    logic         pkt_last;
    logic [1:0]   carrier;
    logic         turn_last;
  } word_t;

  typedef struct packed {
    logic [7:0]  flow;
    logic [13:0] bytes;
    logic [7:0]  segments;
    logic [13:0] deficit;
    logic        empty;
    logic        budget;
  } turn_end_t;

  // input buffers
  word_t                incoming [4];
  turn_end_t            incoming_end [4];
  word_t                head [4];
  logic [PTR_BITS-1:0]  write_ptr [4];
  logic [PTR_BITS-1:0]  read_ptr [4];
  logic [PTR_BITS:0]    fill [4];
  logic [3:0]           pop;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    word_t words [MERGE_WORDS];

    // keep is contiguous from byte 0, so its length is the index of the highest set bit
    always_comb begin
      incoming[s].bytes = 5'd0;
      for (int i = 0; i < 16; i++) begin
        if (seg_keep[s][i]) begin
          incoming[s].bytes = 5'(i + 1);
        end
      end
    end

    assign incoming[s].data = seg_data[s];
    assign incoming[s].seg_last = seg_seg_last[s];
    assign incoming[s].pkt_last = seg_pkt_last[s];
    assign incoming[s].carrier = seg_carrier[s];
    assign incoming[s].turn_last = seg_turn_last[s];

    assign incoming_end[s].flow = seg_end_flow[s];
    assign incoming_end[s].bytes = seg_end_bytes[s];
    assign incoming_end[s].segments = seg_end_segments[s];
    assign incoming_end[s].deficit = seg_end_deficit[s];
    assign incoming_end[s].empty = seg_end_empty[s];
    assign incoming_end[s].budget = seg_end_budget[s];

    for (genvar k = 0; k < MERGE_WORDS; k++) begin : g_word
      logic  word_clk;
      word_t value;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (seg_valid[s] && (write_ptr[s] == PTR_BITS'(k))),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        value <= incoming[s];
      end

      assign words[k] = value;
    end

    assign head[s] = words[read_ptr[s]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr[s] <= '0;
        read_ptr[s] <= '0;
        fill[s] <= '0;
      end else begin
        if (seg_valid[s]) begin
          write_ptr[s] <= write_ptr[s] + 1'b1;
        end
        if (pop[s]) begin
          read_ptr[s] <= read_ptr[s] + 1'b1;
        end
        if (seg_valid[s] && !pop[s]) begin
          fill[s] <= fill[s] + 1'b1;
        end else if (pop[s] && !seg_valid[s]) begin
          fill[s] <= fill[s] - 1'b1;
        end
      end
    end

    buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(seg_valid[s] && !pop[s] && (fill[s] == (PTR_BITS+1)'(MERGE_WORDS))));
  end

  // segment selection
  logic [3:0] startable;
  logic       second_pending;
  logic [1:0] second_slice;
  logic [1:0] last_slice;
  logic       pick_valid;
  logic [1:0] pick_slice;
  word_t      pick;
  logic       pick_beat;

  // a two-beat segment starts only when its second beat is buffered or arriving, so the beats leave back to back
  for (genvar s = 0; s < 4; s++) begin : g_start
    assign startable[s] = (fill[s] != '0) &&
                          (head[s].seg_last || (head[s].bytes == 5'd0) || (fill[s] > (PTR_BITS+1)'(1)) || seg_valid[s]);
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_slice = second_slice;
    if (second_pending) begin
      pick_valid = 1'b1;
    end else begin
      for (int i = 4; i >= 1; i--) begin
        if (startable[2'(last_slice + 2'(i))]) begin
          pick_valid = 1'b1;
          pick_slice = 2'(last_slice + 2'(i));
        end
      end
    end
  end

  assign pick = head[pick_slice];
  assign pick_beat = pick_valid && (pick.bytes != 5'd0);

  always_comb begin
    pop = 4'd0;
    if (pick_valid) begin
      pop[pick_slice] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_slice <= 2'd0;
      last_slice <= 2'd3;
      seg_credit <= 4'd0;
    end else begin
      seg_credit <= pop;
      if (pick_valid) begin
        last_slice <= pick_slice;
      end
      second_pending <= pick_beat && !second_pending && !pick.seg_last;
      if (pick_valid && !second_pending) begin
        second_slice <= pick_slice;
      end
    end
  end

  second_beat_present: assert property (@(posedge clk) disable iff (!rst_n)
    second_pending |-> (fill[second_slice] != '0) && (head[second_slice].bytes != 5'd0));

  // egress output register
  logic eg_clk;
  logic [15:0] pick_keep;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pick_keep[i] = (5'(i) < pick.bytes);
    end
  end

  clock_gate u_eg_gate (
    .clk      (clk),
    .enable   (pick_beat),
    .scan_en  (scan_en),
    .gated_clk(eg_clk)
  );

  always_ff @(posedge eg_clk) begin
    eg_tdata <= pick.data;
  end

  always_ff @(posedge eg_clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tkeep <= 16'd0;
      eg_tdest <= 2'd0;
      eg_tlast <= 1'b0;
    end else begin
      eg_tkeep <= pick_keep;
      eg_tdest <= pick.carrier;
      eg_tlast <= pick.pkt_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_tvalid <= 1'b0;
    end else begin
      eg_tvalid <= pick_beat;
    end
  end

  // per-carrier turn order, oldest first, with each turn's end fields
  logic [3:0][1:0]   order_valid;
  logic [3:0][1:0][1:0] order_slice;
  logic [3:0][1:0]   order_ended;
  turn_end_t         order_end [4][2];

  logic [3:0][1:0]   next_valid;
  logic [3:0][1:0][1:0] next_slice;
  logic [3:0][1:0]   next_ended;
  logic [3:0][1:0]   end_write;
  logic [3:0][1:0][1:0] end_source;
  logic [3:0]        order_pop;
  logic              pick_turn_end;
  logic [1:0]        grant_slice;

  assign pick_turn_end = pick_valid && pick.turn_last;

  always_comb begin
    grant_slice = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (grant_valid[s]) begin
        grant_slice = 2'(s);
      end
    end
  end

  // end fields go to the oldest turn of that carrier on the sending slice that has not ended
  always_comb begin
    end_write = '0;
    end_source = '0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (seg_valid[s] && seg_turn_last[s] && (seg_carrier[s] == 2'(c))) begin
          if (order_valid[c][0] && (order_slice[c][0] == 2'(s)) && !order_ended[c][0]) begin
            end_write[c][0] = 1'b1;
            end_source[c][0] = 2'(s);
          end else begin
            end_write[c][1] = 1'b1;
            end_source[c][1] = 2'(s);
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      order_pop[c] = pick_turn_end && (pick.carrier == 2'(c));
    end
  end

  always_comb begin
    next_valid = order_valid;
    next_slice = order_slice;
    next_ended = order_ended | end_write;
    for (int c = 0; c < 4; c++) begin
      if (order_pop[c]) begin
        next_valid[c][0] = next_valid[c][1];
        next_slice[c][0] = next_slice[c][1];
        next_ended[c][0] = next_ended[c][1];
        next_valid[c][1] = 1'b0;
        next_ended[c][1] = 1'b0;
      end
      if ((grant_valid != 4'd0) && (grant_carrier == 2'(c))) begin
        if (!next_valid[c][0]) begin
          next_valid[c][0] = 1'b1;
          next_slice[c][0] = grant_slice;
          next_ended[c][0] = 1'b0;
        end else begin
          next_valid[c][1] = 1'b1;
          next_slice[c][1] = grant_slice;
          next_ended[c][1] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= '0;
      order_slice <= '0;
      order_ended <= '0;
    end else begin
      order_valid <= next_valid;
      order_slice <= next_slice;
      order_ended <= next_ended;
    end
  end

  // end fields of slot 1 move down with a pop; an end written in the same cycle is always for slot 1
  for (genvar c = 0; c < 4; c++) begin : g_order
    logic [1:0] slot_clk;
    logic [1:0] slot_load;

    assign slot_load[0] = end_write[c][0] || (order_pop[c] && order_ended[c][1]) || (order_pop[c] && end_write[c][1]);
    assign slot_load[1] = end_write[c][1] && !order_pop[c];

    for (genvar k = 0; k < 2; k++) begin : g_slot
      clock_gate u_gate (
        .clk      (clk),
        .enable   (slot_load[k]),
        .scan_en  (scan_en),
        .gated_clk(slot_clk[k])
      );
    end

    turn_end_t oldest;
    turn_end_t younger;

    always_ff @(posedge slot_clk[0]) begin
      if (end_write[c][0]) begin
        oldest <= incoming_end[end_source[c][0]];
      end else if (end_write[c][1]) begin
        oldest <= incoming_end[end_source[c][1]];
      end else begin
        oldest <= younger;
      end
    end

    always_ff @(posedge slot_clk[1]) begin
      younger <= incoming_end[end_source[c][1]];
    end

    assign order_end[c][0] = oldest;
    assign order_end[c][1] = younger;

    end_to_valid_turn: assert property (@(posedge clk) disable iff (!rst_n)
      end_write[c][1] |-> order_valid[c][1] && !order_ended[c][1] && (order_slice[c][1] == end_source[c][1]));
    pop_of_ended_turn: assert property (@(posedge clk) disable iff (!rst_n)
      order_pop[c] |-> order_valid[c][0] && order_ended[c][0] && (order_slice[c][0] == pick_slice));
    at_most_two_turns: assert property (@(posedge clk) disable iff (!rst_n)
      ((grant_valid != 4'd0) && (grant_carrier == 2'(c))) |-> !(order_valid[c][1] && !order_pop[c]));
  end

  // seg_go follows the turn order with one register. It falls in the cycle after a carrier's turn-last word
  // leaves, while the turn end reaches the scheduler a cycle after that, so a grant freed by that turn end
  // always reaches its slice after the slice has seen seg_go fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_go <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 4; c++) begin
          seg_go[s][c] <= next_valid[c][0] && (next_slice[c][0] == 2'(s));
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_go_check
    for (genvar c = 0; c < 4; c++) begin : g_carrier
      go_matches_order: assert property (@(posedge clk) disable iff (!rst_n)
        seg_go[s][c] == (order_valid[c][0] && (order_slice[c][0] == 2'(s))));
      no_stale_go_at_grant: assert property (@(posedge clk) disable iff (!rst_n)
        (grant_valid[s] && (grant_carrier == 2'(c)) && !(order_valid[c][0] && (order_slice[c][0] == 2'(s))))
        |-> !seg_go[s][c]);
    end
  end

  // turn end to the scheduler, one cycle after the turn's last word leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_flow <= 10'd0;
      end_bytes <= 14'd0;
      end_segments <= 8'd0;
      end_deficit <= 14'd0;
      end_empty <= 1'b0;
      end_budget <= 1'b0;
    end else begin
      end_valid <= pick_turn_end;
      if (pick_turn_end) begin
        end_flow <= {pick_slice, order_end[pick.carrier][0].flow};
        end_bytes <= order_end[pick.carrier][0].bytes;
        end_segments <= order_end[pick.carrier][0].segments;
        end_deficit <= order_end[pick.carrier][0].deficit;
        end_empty <= order_end[pick.carrier][0].empty;
        end_budget <= order_end[pick.carrier][0].budget;
      end
    end
  end

endmodule
