module scheduler
  import olot_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             init_done,

  input  logic [3:0]       evt_valid,
  input  logic [3:0][7:0]  evt_flow,

  output logic [3:0]       deq_valid,
  output logic [7:0]       deq_flow,
  output logic [1:0]       deq_carrier,
  output logic [13:0]      deq_allow,
  output logic [7:0]       deq_budget,

  input  logic             end_valid,
  input  logic [9:0]       end_flow,
  input  logic [13:0]      end_bytes,
  input  logic [7:0]       end_segments,
  input  logic [13:0]      end_deficit,
  input  logic             end_empty,
  input  logic             end_budget,

  input  logic [3:0]       eg_credit,

  input  logic [3:0][9:0]  credit_limit,
  input  logic [3:0][7:0]  turn_budget,
  input  logic [31:0][11:0] class_quantum,
  input  logic [31:0][15:0] shaper_rate,
  input  logic [31:0][15:0] shaper_burst,
  input  logic             limit_write,
  input  logic [1:0]       limit_carrier,
  input  logic [10:0]      limit_delta,
  output logic [3:0][9:0]  credit_free,
  output logic [3:0]       credit_overflow,

  input  logic             flow_request,
  input  logic             flow_write,
  input  logic [9:0]       flow_select,
  input  logic [7:0]       flow_write_quantum,
  output logic             flow_done,
  output logic [7:0]       flow_quantum,
  output logic [13:0]      flow_deficit
);

  // flow memory word
  typedef struct packed {
    logic [9:0]  link;
    logic [13:0] deficit;
    logic [7:0]  quantum;
  } entry_t;

  typedef struct packed {
    logic link;
    logic deficit;
    logic quantum;
  } fields_t;

  typedef enum logic [2:0] {
    OP_GRANT,
    OP_END,
    OP_APPEND,
    OP_ACTIVATE,
    OP_FLOW_WRITE,
    OP_FLOW_READ
  } op_kind_t;

  typedef struct packed {
    logic        valid;
    op_kind_t    kind;
    logic [9:0]  flow;
    logic [13:0] bytes;
    logic [7:0]  segments;
    logic [13:0] deficit;
    logic        empty;
    logic        budget;
    logic [7:0]  quantum;
    logic        leads;
    logic [4:0]  follower;
  } op_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] entry;
    fields_t    mask;
    entry_t     data;
  } write_t;

  // memory initialisation
  logic [9:0] init_count;
  logic       init_active;

  assign init_active = !init_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 10'd0;
      init_done <= 1'b0;
    end else begin
      if (init_active) begin
        init_count <= init_count + 10'd1;
      end
      init_done <= !init_active;
    end
  end

  // pipeline registers
  op_t     stage0;
  op_t     stage1;
  op_t     stage2;
  fields_t stage1_forward_mask;
  entry_t  stage1_forward;
  fields_t stage2_forward_mask;
  entry_t  stage2_forward;
  write_t  stage3_write;

  // flow memories, flows 0 to 511 and 512 to 1023
  logic [1:0]   read_enable;
  logic [1:0]   write_enable;
  logic [8:0]   write_addr;
  logic [31:0]  write_data;
  logic [31:0]  write_mask;
  logic [31:0]  read_data [2];
  logic         op_reads;

  assign op_reads = (stage0.kind == OP_GRANT) || (stage0.kind == OP_FLOW_READ);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_enable[m] = stage0.valid && op_reads && (stage0.flow[9] == m[0]);
      write_enable[m] = init_active || (stage3_write.valid && (stage3_write.entry[9] == m[0]));
    end
    if (init_active) begin
      write_addr = init_count[8:0];
      write_data = {10'd0, 14'd0, 8'(FLOW_QUANTUM_RESET)};
      write_mask = '1;
    end else begin
      write_addr = stage3_write.entry[8:0];
      write_data = stage3_write.data;
      write_mask = {{10{stage3_write.mask.link}}, {14{stage3_write.mask.deficit}}, {8{stage3_write.mask.quantum}}};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    sram_tp_512x32 u_flow_memory (
      .clk         (clk),
      .scan_en     (scan_en),
      .write_enable(write_enable[m]),
      .write_addr  (write_addr),
      .write_data  (write_data),
      .write_mask  (write_mask),
      .read_enable (read_enable[m]),
      .read_addr   (stage0.flow[8:0]),
      .read_data   (read_data[m])
    );
  end

  // class lists
  logic [31:0][9:0] head;
  logic [31:0][9:0] tail;
  logic [31:0]      listed;

  // turns in progress, two per carrier
  logic [3:0][1:0]      turn_valid;
  logic [3:0][1:0][9:0] turn_flow;
  logic [3:0][1:0][7:0] turn_budget_held;
  logic [3:0][1:0]      turn_reactivate;
  logic [3:0]           turn_free;

  // visits of each class queue
  // a visit runs from a grant with the quantum to a turn end that does not keep the flow at the head; a later visit
  // that closes first is appended only behind the earlier one, so that flows come round in the order their visits began
  logic [31:0][1:0]     visits_open;
  logic [31:0][4:0]     visit_last;
  logic [31:0]          visit_deferred;
  logic [31:0][1:0]     continuations;
  logic [31:0]          start_allowed;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      turn_free[c] = !(turn_valid[c][0] && turn_valid[c][1]);
    end
  end

  // carrier credit
  // a grant needs one maximum packet of free credit and reserves TURN_BUDGET, or the free credit where that is less,
  // so that a second turn does not wait for the framer to return every segment
  logic signed [10:0] credit [4];
  logic [3:0]         credit_ok;
  logic [3:0]         reservation_pending;
  logic [3:0][8:0]    credit_needed;
  logic [3:0]         credit_ready;
  logic [3:0][7:0]    granted_budget;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      credit_ok[c] = (credit[c] >= 11'(MAX_PACKET_SEGMENTS));
      granted_budget[c] = (credit[c] >= $signed({3'd0, turn_budget[c]})) ? turn_budget[c] : credit[c][7:0];
      credit_ready[c] = (credit[c] >= $signed({2'd0, credit_needed[c]}));
      credit_free[c] = credit[c][10] ? 10'd0 : credit[c][9:0];
    end
  end

  // class state
  logic signed [16:0] class_deficit [32];
  logic signed [17:0] tokens [32];
  logic [3:0][2:0]    current_class;
  logic [31:0]        shaper_ok;
  logic [31:0]        class_positive;
  logic [31:0]        class_open;
  logic [31:0]        grantable;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      shaper_ok[q] = (shaper_rate[q] == 16'd0) || !tokens[q][17];
      class_positive[q] = (class_deficit[q] > 17'sd0);
      start_allowed[q] = (visits_open[q] == 2'd0) || ((visits_open[q] == 2'd1) && !visit_deferred[q]);
      class_open[q] = (continuations[q] != 2'd0) || start_allowed[q];
      grantable[q] = listed[q] && shaper_ok[q] && class_positive[q] && class_open[q];
    end
  end

  // activation and relist queues
  logic [3:0]       activation_empty;
  logic [3:0][7:0]  activation_flow;
  logic [3:0]       activation_pop;
  logic             relist_push;
  logic [9:0]       relist_push_flow;
  logic             relist_push_leads;
  logic [4:0]       relist_push_follower;
  logic             relist_pop;
  logic             relist_empty;
  logic [9:0]       relist_flow;
  logic             relist_leads;
  logic [4:0]       relist_follower;
  logic             relist_full;

  for (genvar s = 0; s < 4; s++) begin : g_activation
    reg_fifo #(
      .WIDTH(8),
      .DEPTH(8)
    ) u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .push     (evt_valid[s]),
      .push_data(evt_flow[s]),
      .pop      (activation_pop[s]),
      .pop_data (activation_flow[s]),
      .empty    (activation_empty[s]),
      .full     ()
    );
  end

  reg_fifo #(
    .WIDTH(16),
    .DEPTH(16)
  ) u_relist (
    .clk      (clk),
    .rst_n    (rst_n),
    .push     (relist_push),
    .push_data({relist_push_leads, relist_push_follower, relist_push_flow}),
    .pop      (relist_pop),
    .pop_data ({relist_leads, relist_follower, relist_flow}),
    .empty    (relist_empty),
    .full     (relist_full)
  );

  // issue: turn end, relist, activation, register access, then a grant candidate
  logic       flow_pending;
  logic [1:0] activation_last;
  logic [1:0] activation_pick;
  logic       activation_any;
  logic [1:0] carrier_last;
  logic [1:0] carrier_pick;
  logic       carrier_any;
  logic [3:0] candidate_busy;
  logic [3:0] candidate_ready;
  op_t        issue;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_busy[c] = (stage0.valid && (stage0.kind == OP_GRANT) && (stage0.flow[4:3] == 2'(c))) ||
                          (stage1.valid && (stage1.kind == OP_GRANT) && (stage1.flow[4:3] == 2'(c))) ||
                          (stage2.valid && (stage2.kind == OP_GRANT) && (stage2.flow[4:3] == 2'(c)));
      candidate_ready[c] = turn_free[c] && credit_ready[c] && !candidate_busy[c] && grantable[{2'(c), current_class[c]}];
    end
  end

  always_comb begin
    activation_any = 1'b0;
    activation_pick = activation_last;
    for (int i = 4; i >= 1; i--) begin
      if (!activation_empty[2'(activation_last + 2'(i))]) begin
        activation_any = 1'b1;
        activation_pick = 2'(activation_last + 2'(i));
      end
    end
    carrier_any = 1'b0;
    carrier_pick = carrier_last;
    for (int i = 4; i >= 1; i--) begin
      if (candidate_ready[2'(carrier_last + 2'(i))]) begin
        carrier_any = 1'b1;
        carrier_pick = 2'(carrier_last + 2'(i));
      end
    end
  end

  always_comb begin
    issue = '0;
    issue.bytes = end_bytes;
    issue.segments = end_segments;
    issue.deficit = end_deficit;
    issue.empty = end_empty;
    issue.budget = end_budget;
    issue.quantum = flow_write_quantum;
    relist_pop = 1'b0;
    activation_pop = 4'd0;
    if (end_valid) begin
      issue.valid = 1'b1;
      issue.kind = OP_END;
      issue.flow = end_flow;
    end else if (!init_done) begin
      issue.valid = 1'b0;
    end else if (!relist_empty) begin
      issue.valid = 1'b1;
      issue.kind = OP_APPEND;
      issue.flow = relist_flow;
      issue.leads = relist_leads;
      issue.follower = relist_follower;
      relist_pop = 1'b1;
    end else if (activation_any) begin
      issue.valid = 1'b1;
      issue.kind = OP_ACTIVATE;
      issue.flow = {activation_pick, activation_flow[activation_pick]};
      activation_pop[activation_pick] = 1'b1;
    end else if (flow_pending) begin
      issue.valid = 1'b1;
      issue.kind = flow_write ? OP_FLOW_WRITE : OP_FLOW_READ;
      issue.flow = flow_select;
    end else if (carrier_any) begin
      issue.valid = 1'b1;
      issue.kind = OP_GRANT;
      issue.flow = head[{carrier_pick, current_class[carrier_pick]}];
    end
  end

  // forwarding of the write in stage 3 into reads issued and not yet used
  logic hit_stage0;
  logic hit_stage1;
  logic hit_stage2;

  assign hit_stage0 = stage3_write.valid && (stage3_write.entry == stage0.flow);
  assign hit_stage1 = stage3_write.valid && (stage3_write.entry == stage1.flow);
  assign hit_stage2 = stage3_write.valid && (stage3_write.entry == stage2.flow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
      stage2 <= '0;
      stage1_forward_mask <= '0;
      stage2_forward_mask <= '0;
      flow_pending <= 1'b0;
      activation_last <= 2'd3;
      carrier_last <= 2'd3;
    end else begin
      stage0 <= issue;
      stage1 <= stage0;
      stage2 <= stage1;

      // a write in the same cycle as the read reaches the macro too late for it
      if (hit_stage0) begin
        stage1_forward_mask <= stage3_write.mask;
      end else begin
        stage1_forward_mask <= '0;
      end
      if (hit_stage1) begin
        stage2_forward_mask <= stage1_forward_mask | stage3_write.mask;
      end else begin
        stage2_forward_mask <= stage1_forward_mask;
      end

      if (flow_request) begin
        flow_pending <= 1'b1;
      end else if (issue.valid && ((issue.kind == OP_FLOW_WRITE) || (issue.kind == OP_FLOW_READ))) begin
        flow_pending <= 1'b0;
      end
      if (activation_pop != 4'd0) begin
        activation_last <= activation_pick;
      end
      if (issue.valid && (issue.kind == OP_GRANT)) begin
        carrier_last <= carrier_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_forward <= stage3_write.data;
    if (hit_stage1) begin
      if (stage3_write.mask.quantum) begin
        stage2_forward.quantum <= stage3_write.data.quantum;
      end else begin
        stage2_forward.quantum <= stage1_forward.quantum;
      end
      if (stage3_write.mask.deficit) begin
        stage2_forward.deficit <= stage3_write.data.deficit;
      end else begin
        stage2_forward.deficit <= stage1_forward.deficit;
      end
      if (stage3_write.mask.link) begin
        stage2_forward.link <= stage3_write.data.link;
      end else begin
        stage2_forward.link <= stage1_forward.link;
      end
    end else begin
      stage2_forward <= stage1_forward;
    end
  end

  // stage 2: the read word with every later write applied
  entry_t  stored;
  entry_t  current;
  logic    bypass;

  assign stored = read_data[stage2.flow[9]];
  assign bypass = hit_stage2;

  always_comb begin
    current = stored;
    if (bypass && stage3_write.mask.quantum) begin
      current.quantum = stage3_write.data.quantum;
    end else if (stage2_forward_mask.quantum) begin
      current.quantum = stage2_forward.quantum;
    end
    if (bypass && stage3_write.mask.deficit) begin
      current.deficit = stage3_write.data.deficit;
    end else if (stage2_forward_mask.deficit) begin
      current.deficit = stage2_forward.deficit;
    end
    if (bypass && stage3_write.mask.link) begin
      current.link = stage3_write.data.link;
    end else if (stage2_forward_mask.link) begin
      current.link = stage2_forward.link;
    end
  end

  // stage 2 decisions
  logic [4:0]         queue;
  logic [1:0]         carrier;
  logic [9:0]         queue_head;
  logic [9:0]         queue_tail;
  logic               queue_listed;
  logic signed [13:0] deficit;
  logic [12:0]        quantum_bytes;
  logic signed [14:0] topped_up;
  logic               candidate_valid;
  logic               grant;
  logic               skip;
  logic [13:0]        allowance;
  logic               turn_match0;
  logic               turn_match1;
  logic               turn_slot;
  logic               in_turn;
  logic               continuation;
  logic               visit_start;
  logic               visit_close;
  logic               close_later;
  logic               close_append;
  logic               follower_due;
  logic               end_op;
  logic               append_op;

  assign queue = stage2.flow[4:0];
  assign carrier = stage2.flow[4:3];
  assign queue_head = head[queue];
  assign queue_tail = tail[queue];
  assign queue_listed = listed[queue];
  assign deficit = current.deficit;
  assign quantum_bytes = (current.quantum == 8'd0) ? 13'd4096 : {1'b0, current.quantum, 4'd0};
  assign topped_up = 15'(deficit) + $signed({2'b00, quantum_bytes});

  // a positive deficit is only left by a turn ended on its budget, and is granted alone as the same visit
  assign continuation = (deficit > 14'sd0);
  assign candidate_valid = stage2.valid && (stage2.kind == OP_GRANT) && queue_listed &&
                           (queue_head == stage2.flow) && turn_free[carrier] && credit_ok[carrier] &&
                           (continuation || start_allowed[queue]);
  assign grant = candidate_valid && (continuation || (topped_up > 15'sd0));
  assign skip = candidate_valid && !grant;
  assign allowance = continuation ? deficit : topped_up[13:0];

  assign turn_match0 = turn_valid[carrier][0] && (turn_flow[carrier][0] == stage2.flow);
  assign turn_match1 = turn_valid[carrier][1] && (turn_flow[carrier][1] == stage2.flow);
  assign in_turn = turn_match0 || turn_match1;
  assign turn_slot = turn_match1;
  assign end_op = stage2.valid && (stage2.kind == OP_END);
  assign append_op = stage2.valid && ((stage2.kind == OP_APPEND) || ((stage2.kind == OP_ACTIVATE) && !in_turn));

  write_t      next_write;
  logic        list_pop;
  logic        list_push_head;
  logic        list_append;
  logic [7:0]  end_budget_held;
  logic        end_reactivate;

  assign end_budget_held = turn_budget_held[carrier][turn_slot];
  assign end_reactivate = turn_reactivate[carrier][turn_slot];

  // visit bookkeeping at stage 2
  assign visit_start = (grant && !continuation) || skip;
  assign visit_close = end_op && (stage2.empty || !stage2.budget);
  assign close_later = (visits_open[queue] == 2'd2) && (stage2.flow[9:5] == visit_last[queue]);
  assign close_append = !stage2.empty || end_reactivate;
  assign follower_due = visit_close && !close_later && visit_deferred[queue];

  always_comb begin
    next_write = '0;
    next_write.entry = stage2.flow;
    next_write.data = current;
    list_pop = 1'b0;
    list_push_head = 1'b0;
    list_append = 1'b0;
    relist_push = 1'b0;
    relist_push_flow = stage2.flow;
    relist_push_leads = 1'b0;
    relist_push_follower = visit_last[queue];

    if (grant) begin
      list_pop = 1'b1;
    end

    // a skip beside an open visit is held back as that visit's follower
    if (skip) begin
      list_pop = 1'b1;
      next_write.valid = 1'b1;
      next_write.mask.deficit = 1'b1;
      next_write.data.deficit = topped_up[13:0];
      relist_push = (visits_open[queue] == 2'd0);
    end

    if (end_op) begin
      next_write.valid = 1'b1;
      next_write.mask.deficit = 1'b1;
      if (stage2.empty) begin
        next_write.data.deficit = 14'd0;
      end else if (stage2.budget) begin
        next_write.mask.link = 1'b1;
        next_write.data.deficit = stage2.deficit;
        next_write.data.link = queue_head;
        list_push_head = 1'b1;
      end else begin
        next_write.data.deficit = stage2.deficit;
      end
    end

    // the follower of a closing visit is appended right behind it, or at once if the closing flow leaves
    if (visit_close && !close_later) begin
      if (close_append) begin
        relist_push = 1'b1;
        relist_push_leads = follower_due;
      end else if (follower_due) begin
        relist_push = 1'b1;
        relist_push_flow = {visit_last[queue], queue};
      end
    end

    if (append_op && stage2.leads) begin
      relist_push = 1'b1;
      relist_push_flow = {stage2.follower, queue};
    end

    if (append_op) begin
      list_append = 1'b1;
      if (queue_listed) begin
        next_write.valid = 1'b1;
        next_write.entry = queue_tail;
        next_write.mask.link = 1'b1;
        next_write.data.link = stage2.flow;
      end
    end

    if (stage2.valid && (stage2.kind == OP_FLOW_WRITE)) begin
      next_write.valid = 1'b1;
      next_write.mask.quantum = 1'b1;
      next_write.data.quantum = stage2.quantum;
    end
  end

  // list registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      listed <= '0;
    end else begin
      if (list_pop) begin
        if (queue_head == queue_tail) begin
          listed[queue] <= 1'b0;
        end else begin
          head[queue] <= current.link;
        end
      end
      if (list_push_head) begin
        head[queue] <= stage2.flow;
        if (!queue_listed) begin
          tail[queue] <= stage2.flow;
          listed[queue] <= 1'b1;
        end
      end
      if (list_append) begin
        tail[queue] <= stage2.flow;
        if (!queue_listed) begin
          head[queue] <= stage2.flow;
          listed[queue] <= 1'b1;
        end
      end
    end
  end

  // turn table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_valid <= '0;
      turn_flow <= '0;
      turn_budget_held <= '0;
      turn_reactivate <= '0;
    end else begin
      if (grant) begin
        if (!turn_valid[carrier][0]) begin
          turn_valid[carrier][0] <= 1'b1;
          turn_flow[carrier][0] <= stage2.flow;
          turn_budget_held[carrier][0] <= granted_budget[carrier];
          turn_reactivate[carrier][0] <= 1'b0;
        end else begin
          turn_valid[carrier][1] <= 1'b1;
          turn_flow[carrier][1] <= stage2.flow;
          turn_budget_held[carrier][1] <= granted_budget[carrier];
          turn_reactivate[carrier][1] <= 1'b0;
        end
      end
      if (end_op) begin
        turn_valid[carrier][turn_slot] <= 1'b0;
      end
      if (stage2.valid && (stage2.kind == OP_ACTIVATE) && in_turn) begin
        turn_reactivate[carrier][turn_slot] <= 1'b1;
      end
    end
  end

  // visit state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visits_open <= '0;
      visit_last <= '0;
      visit_deferred <= '0;
      continuations <= '0;
    end else begin
      if (visit_start) begin
        visit_last[queue] <= stage2.flow[9:5];
        if (grant) begin
          visits_open[queue] <= visits_open[queue] + 2'd1;
        end else if (visits_open[queue] != 2'd0) begin
          visit_deferred[queue] <= 1'b1;
        end
      end
      if (grant && continuation) begin
        continuations[queue] <= continuations[queue] - 2'd1;
      end
      if (end_op && !visit_close) begin
        continuations[queue] <= continuations[queue] + 2'd1;
      end
      if (visit_close) begin
        visits_open[queue] <= visits_open[queue] - 2'd1;
        if (close_later) begin
          visit_deferred[queue] <= close_append;
        end else begin
          visit_deferred[queue] <= 1'b0;
        end
      end
    end
  end

  visit_order: assert property (@(posedge clk) disable iff (!rst_n) visit_start |-> start_allowed[queue]);
  visit_known: assert property (@(posedge clk) disable iff (!rst_n) visit_close |-> (visits_open[queue] != 2'd0));
  continuation_known: assert property (@(posedge clk) disable iff (!rst_n)
                                       (grant && continuation) |-> (continuations[queue] != 2'd0));
  continuation_at_head: assert property (@(posedge clk) disable iff (!rst_n)
                                         (stage2.valid && (stage2.kind == OP_GRANT) && (queue_head == stage2.flow) &&
                                          (continuations[queue] != 2'd0)) |-> continuation);

  budget_within_credit: assert property (@(posedge clk) disable iff (!rst_n)
                                        grant |-> (granted_budget[carrier] >= 8'(MAX_PACKET_SEGMENTS)) &&
                                                  ($signed({3'd0, granted_budget[carrier]}) <= credit[carrier]));

  end_of_known_turn: assert property (@(posedge clk) disable iff (!rst_n) end_op |-> in_turn);
  relist_room: assert property (@(posedge clk) disable iff (!rst_n) relist_push |-> !relist_full || relist_pop);

  // stage 3: memory write, grant and turn-end accounting
  logic        grant3_valid;
  logic [1:0]  grant3_carrier;
  logic [7:0]  grant3_budget;
  logic        end3_valid;
  logic [4:0]  end3_queue;
  logic [31:0] end3_class;
  logic [13:0] end3_bytes;
  logic [7:0]  end3_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_write <= '0;
      deq_valid <= 4'd0;
      deq_flow <= 8'd0;
      deq_carrier <= 2'd0;
      deq_allow <= 14'd0;
      deq_budget <= 8'd0;
      grant3_valid <= 1'b0;
      grant3_carrier <= 2'd0;
      grant3_budget <= 8'd0;
      end3_valid <= 1'b0;
      end3_queue <= 5'd0;
      end3_class <= '0;
      end3_bytes <= 14'd0;
      end3_return <= 8'd0;
      flow_done <= 1'b0;
      flow_quantum <= 8'd0;
      flow_deficit <= 14'd0;
    end else begin
      stage3_write <= next_write;

      deq_valid <= 4'd0;
      grant3_valid <= grant;
      if (grant) begin
        deq_valid[stage2.flow[9:8]] <= 1'b1;
        deq_flow <= stage2.flow[7:0];
        deq_carrier <= carrier;
        deq_allow <= allowance;
        deq_budget <= granted_budget[carrier];
        grant3_carrier <= carrier;
        grant3_budget <= granted_budget[carrier];
      end

      end3_valid <= end_op;
      end3_class <= '0;
      if (end_op) begin
        end3_class[queue] <= 1'b1;
      end
      if (end_op) begin
        end3_queue <= queue;
        end3_bytes <= stage2.bytes;
        end3_return <= end_budget_held - stage2.segments;
      end

      flow_done <= stage2.valid && ((stage2.kind == OP_FLOW_WRITE) || (stage2.kind == OP_FLOW_READ));
      if (stage2.valid && (stage2.kind == OP_FLOW_READ)) begin
        flow_quantum <= current.quantum;
        flow_deficit <= current.deficit;
      end
    end
  end

  // carrier credit, with the turn and register changes gathered into one registered step
  logic [3:0]               eg_credit_q;
  logic signed [3:0][11:0]  credit_step;
  logic [3:0]               step_granted;
  logic [3:0][7:0]          step_budget;
  logic [3:0][9:0]          step_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_step <= '0;
      step_granted <= '0;
      step_budget <= '0;
      for (int c = 0; c < 4; c++) begin
        step_limit[c] <= 10'(CREDIT_LIMIT_RESET);
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic signed [11:0] step;
        step = 12'sd0;
        if (grant3_valid && (grant3_carrier == 2'(c))) begin
          step = -$signed({4'd0, grant3_budget});
        end
        if (end3_valid && (end3_queue[4:3] == 2'(c))) begin
          step = $signed({4'd0, end3_return});
        end
        if (limit_write && (limit_carrier == 2'(c))) begin
          step = step + 12'($signed(limit_delta));
        end
        credit_step[c] <= step;
        // a pulse is judged against the limit that belongs to the credit it is added to
        step_limit[c] <= credit_limit[c];
        step_granted[c] <= grant3_valid && (grant3_carrier == 2'(c));
        step_budget[c] <= grant3_budget;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eg_credit_q <= 4'd0;
      credit_overflow <= 4'd0;
      for (int c = 0; c < 4; c++) begin
        credit[c] <= 11'(CREDIT_LIMIT_RESET);
      end
    end else begin
      // A pulse counts from the cycle in which init_done is first high, the cycle before in_tready and dis_ready
      // are first high. An earlier pulse is dropped at this register.
      eg_credit_q <= eg_credit & {4{init_done}};
      for (int c = 0; c < 4; c++) begin
        logic signed [11:0] stepped;
        logic signed [10:0] stepped_plus;
        stepped = 12'(credit[c]) + credit_step[c];
        stepped_plus = 11'(12'(credit[c]) + credit_step[c] + 12'sd1);
        credit_overflow[c] <= 1'b0;
        if (eg_credit_q[c] && init_done && (stepped < $signed({2'd0, step_limit[c]}))) begin
          credit[c] <= stepped_plus;
        end else begin
          credit[c] <= stepped[10:0];
          credit_overflow[c] <= eg_credit_q[c] && init_done;
        end
      end
    end
  end

  // a grant reaches the free credit three cycles after stage 2, so a candidate issued in the two cycles before must
  // also cover the budget still on its way, or it is dropped at stage 2 after its class has lost its turn
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] reserved;
      reserved = 8'd0;
      if (grant3_valid && (grant3_carrier == 2'(c))) begin
        reserved = grant3_budget;
      end else if (step_granted[c]) begin
        reserved = step_budget[c];
      end
      reservation_pending[c] = (grant3_valid && (grant3_carrier == 2'(c))) || step_granted[c];
      credit_needed[c] = 9'(MAX_PACKET_SEGMENTS) + {1'b0, reserved};
    end
  end

  // A lower CREDIT_LIMIT takes its difference off the free credit at once, so a candidate issued behind a
  // reservation may then lack the credit of a grant. It is dropped at stage 2, which the assertion allows for six
  // cycles after such a write. The history is a register of its own, because the sign-off bench's simulator misread
  // $past deeper than three cycles here, and it has no load outside the assertion.
  for (genvar c = 0; c < 4; c++) begin : g_reservation
    logic [5:0] lowered_recent;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lowered_recent <= 6'd0;
      end else begin
        lowered_recent <= {lowered_recent[4:0], limit_write && (limit_carrier == 2'(c)) && limit_delta[10]};
      end
    end

    reservation_single: assert property (@(posedge clk) disable iff (!rst_n)
                                         !(grant3_valid && (grant3_carrier == 2'(c)) && step_granted[c]));
    credit_behind_reservation: assert property (@(posedge clk) disable iff (!rst_n)
                                                $past(issue.valid && (issue.kind == OP_GRANT) &&
                                                      (carrier_pick == 2'(c)) && reservation_pending[c], 3) &&
                                                (lowered_recent == 6'd0)
                                                |-> credit_ok[c]);
  end

  // class deficit round robin per carrier
  // a round ends when no class can still spend a positive deficit, flows in turns included, and the classes then get
  // their quanta one after another. A class that was idle at the round end gets its quantum when it is listed again,
  // and a spent class may take the next round's quantum early while its carrier has nothing to grant.
  // Within a round the classes with deficit left take grants in rotation.
  logic [31:0]     class_turn;
  logic [31:0]     class_busy;
  logic [31:0]     class_ahead;
  logic [31:0]     class_waiting;
  logic [3:0]      carrier_grantable;
  logic [3:0]      carrier_active;
  logic            relist_pending;
  logic [3:0]      charge_carrier;
  logic [3:0]      round_end;
  logic [3:0]      refill_active;
  logic [3:0][2:0] refill_class;
  logic [3:0][2:0] refill_count;
  logic [3:0]      pick_valid;
  logic [3:0]      pick_join;
  logic [3:0][2:0] pick_class;
  logic [3:0]      join_found;
  logic [3:0][2:0] join_pick;
  logic [3:0]      early_found;
  logic [3:0][2:0] early_pick;
  logic [3:0][2:0] next_class;
  logic [3:0]      class_found;
  logic [3:0]      class_granted;

  assign relist_pending = !relist_empty || (stage0.valid && (stage0.kind == OP_APPEND)) ||
                          (stage1.valid && (stage1.kind == OP_APPEND)) || (stage2.valid && (stage2.kind == OP_APPEND));

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      class_turn[q] = end3_class[q];
      for (int t = 0; t < 2; t++) begin
        if (turn_valid[q / 8][t] && (turn_flow[q / 8][t][2:0] == 3'(q))) begin
          class_turn[q] = 1'b1;
        end
      end
      class_busy[q] = class_positive[q] && shaper_ok[q] && (listed[q] || class_turn[q]) && !class_ahead[q];
    end
    for (int c = 0; c < 4; c++) begin
      charge_carrier[c] = |end3_class[8 * c +: 8];
      carrier_grantable[c] = |grantable[8 * c +: 8];
      carrier_active[c] = |(listed[8 * c +: 8] | class_turn[8 * c +: 8]);
      round_end[c] = !refill_active[c] && !pending_valid[c] && carrier_active[c] && !(|class_busy[8 * c +: 8]) &&
                     !charge_carrier[c] && !relist_pending;
      join_found[c] = 1'b0;
      join_pick[c] = 3'd0;
      early_found[c] = 1'b0;
      early_pick[c] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (class_waiting[8 * c + k] && listed[8 * c + k]) begin
          join_found[c] = 1'b1;
          join_pick[c] = 3'(k);
        end
        if (!class_waiting[8 * c + k] && !class_ahead[8 * c + k] && !class_positive[8 * c + k] && listed[8 * c + k] &&
            shaper_ok[8 * c + k]) begin
          early_found[c] = !carrier_grantable[c];
          early_pick[c] = 3'(k);
        end
      end
      class_granted[c] = issue.valid && (issue.kind == OP_GRANT) && (carrier_pick == 2'(c));
      class_found[c] = 1'b0;
      next_class[c] = current_class[c];
      for (int i = 8; i >= 1; i--) begin
        if (grantable[{2'(c), 3'(current_class[c] + 3'(i))}]) begin
          class_found[c] = 1'b1;
          next_class[c] = 3'(current_class[c] + 3'(i));
        end
      end
    end
  end

  // one refill at a time for each carrier: a step of the round's sweep, a class joining the round or an early
  // quantum; the operands are taken in one cycle and the new deficit written in the next, and a charge to the carrier
  // in either cycle makes it start again
  typedef enum logic [1:0] {
    REFILL_ZERO,
    REFILL_KEEP,
    REFILL_QUANTUM,
    REFILL_SUM
  } refill_kind_t;

  logic [3:0][2:0]         refill_select;
  logic [3:0]              refill_picked;
  logic [3:0]              refill_fire;
  refill_kind_t [3:0]      refill_kind;
  logic [3:0]              pending_valid;
  logic [3:0][2:0]         pending_class;
  logic [3:0]              pending_step;
  logic [3:0]              pending_ahead;
  logic [3:0]              pending_waiting;
  refill_kind_t [3:0]      pending_kind;
  logic signed [3:0][16:0] pending_base;
  logic [3:0][11:0]        pending_quantum;
  logic [3:0]              pending_write;
  logic signed [3:0][16:0] pending_value;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [4:0] q;
      refill_select[c] = refill_active[c] ? refill_class[c] : pick_class[c];
      q = {2'(c), refill_select[c]};
      if (pick_join[c]) begin
        refill_picked[c] = !refill_active[c] && !round_end[c] && pick_valid[c] && class_waiting[q] && listed[q];
      end else begin
        refill_picked[c] = !refill_active[c] && !round_end[c] && pick_valid[c] && !class_waiting[q] &&
                           !class_ahead[q] && !class_positive[q];
      end
      refill_fire[c] = (refill_active[c] || refill_picked[c] || (round_end[c] && pick_valid[c])) && !pending_valid[c] &&
                       !charge_carrier[c];
      if (refill_picked[c]) begin
        refill_kind[c] = REFILL_SUM;
      end else if (!listed[q] && !class_turn[q]) begin
        refill_kind[c] = REFILL_ZERO;
      end else if (class_ahead[q]) begin
        refill_kind[c] = REFILL_KEEP;
      end else if (class_positive[q]) begin
        refill_kind[c] = REFILL_QUANTUM;
      end else begin
        refill_kind[c] = REFILL_SUM;
      end
      pending_write[c] = pending_valid[c] && !charge_carrier[c];
      if (pending_kind[c] == REFILL_ZERO) begin
        pending_value[c] = 17'sd0;
      end else if (pending_kind[c] == REFILL_KEEP) begin
        pending_value[c] = pending_base[c];
      end else if (pending_kind[c] == REFILL_QUANTUM) begin
        pending_value[c] = $signed({5'd0, pending_quantum[c]});
      end else begin
        pending_value[c] = pending_base[c] + $signed({5'd0, pending_quantum[c]});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_class <= '0;
      class_ahead <= '0;
      class_waiting <= '0;
      refill_active <= '0;
      refill_class <= '0;
      refill_count <= '0;
      pick_valid <= '0;
      pick_join <= '0;
      pick_class <= '0;
      pending_valid <= '0;
      pending_class <= '0;
      pending_step <= '0;
      pending_ahead <= '0;
      pending_waiting <= '0;
      pending_kind <= '{default: REFILL_ZERO};
      pending_base <= '0;
      pending_quantum <= '0;
      for (int q = 0; q < 32; q++) begin
        class_deficit[q] <= 17'sd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (class_granted[c] || (!grantable[{2'(c), current_class[c]}] && class_found[c])) begin
          current_class[c] <= next_class[c];
        end
        pick_valid[c] <= join_found[c] || early_found[c];
        pick_join[c] <= join_found[c];
        pick_class[c] <= join_found[c] ? join_pick[c] : early_pick[c];

        pending_valid[c] <= refill_fire[c];
        if (refill_fire[c]) begin
          pending_class[c] <= refill_select[c];
          pending_step[c] <= !refill_picked[c];
          pending_ahead[c] <= refill_picked[c] && !pick_join[c];
          pending_waiting[c] <= (refill_kind[c] == REFILL_ZERO);
          pending_kind[c] <= refill_kind[c];
          pending_base[c] <= class_deficit[{2'(c), refill_select[c]}];
          pending_quantum[c] <= class_quantum[{2'(c), refill_select[c]}];
        end

        // the sweep starts at the class picked for a refill, whose step is then already under way
        if (round_end[c]) begin
          refill_active[c] <= 1'b1;
          refill_class[c] <= pick_valid[c] ? pick_class[c] : current_class[c];
          refill_count[c] <= 3'd0;
        end else if (pending_write[c] && pending_step[c]) begin
          refill_class[c] <= refill_class[c] + 3'd1;
          refill_count[c] <= refill_count[c] + 3'd1;
          if (refill_count[c] == 3'd7) begin
            refill_active[c] <= 1'b0;
          end
        end

        if (pending_write[c]) begin
          class_deficit[{2'(c), pending_class[c]}] <= pending_value[c];
          class_ahead[{2'(c), pending_class[c]}] <= pending_ahead[c];
          class_waiting[{2'(c), pending_class[c]}] <= pending_waiting[c];
        end
      end
      if (end3_valid) begin
        class_deficit[end3_queue] <= class_deficit[end3_queue] - $signed({3'd0, end3_bytes});
      end
    end
  end

  refill_apart_from_charge: assert property (@(posedge clk) disable iff (!rst_n)
                                             end3_valid |-> !pending_write[end3_queue[4:3]]);

  // token buckets: one bucket refilled a cycle over the first half of every 64 cycles
  logic [5:0]         tick_count;
  logic               sweep_active;
  logic [4:0]         sweep_index;
  logic               sweep_step;
  logic signed [18:0] refilled;
  logic signed [18:0] burst_limit;

  assign sweep_step = sweep_active && !end3_valid;
  assign refilled = 19'(tokens[sweep_index]) + $signed({3'd0, shaper_rate[sweep_index]});
  assign burst_limit = $signed({3'd0, shaper_burst[sweep_index]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 6'd0;
      sweep_active <= 1'b0;
      sweep_index <= 5'd0;
      for (int q = 0; q < 32; q++) begin
        tokens[q] <= 18'(SHAPER_BURST_RESET);
      end
    end else begin
      tick_count <= tick_count + 6'd1;
      if ((tick_count == 6'(SHAPER_TICK_CYCLES - 1)) && !sweep_active) begin
        sweep_active <= 1'b1;
        sweep_index <= 5'd0;
      end else if (sweep_step) begin
        sweep_index <= sweep_index + 5'd1;
        if (sweep_index == 5'd31) begin
          sweep_active <= 1'b0;
        end
      end
      if (sweep_step) begin
        if ((shaper_rate[sweep_index] == 16'd0) || (refilled > burst_limit)) begin
          tokens[sweep_index] <= burst_limit[17:0];
        end else begin
          tokens[sweep_index] <= refilled[17:0];
        end
      end
      if (end3_valid && (shaper_rate[end3_queue] != 16'd0)) begin
        tokens[end3_queue] <= tokens[end3_queue] - $signed({4'd0, end3_bytes});
      end
    end
  end

endmodule
