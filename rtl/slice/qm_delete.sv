module qm_delete (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        request,
  input  logic [7:0]  request_flow,
  input  logic [8:0]  request_count,
  output logic        idle,

  // turns with a packet in service
  input  logic [3:0]  turn_busy,
  input  logic [31:0] turn_flows,

  output logic        read_req,
  output logic [7:0]  read_flow,
  input  logic        read_ack,
  input  logic        read_done,
  input  logic [7:0]  read_head,
  input  logic [8:0]  read_count,

  output logic        link_read,
  output logic [7:0]  link_addr,
  output logic        link_follow,
  input  logic [1:0]  tag_now,
  input  logic [1:0]  tag_last,
  input  logic [1:0]  tag_data,
  input  logic [7:0]  data_addr,
  input  logic [7:0]  data_next,
  input  logic        data_end,

  input  logic        snoop_valid,
  input  logic [7:0]  snoop_addr,
  input  logic [7:0]  snoop_next,

  output logic        commit_req,
  output logic [7:0]  commit_flow,
  output logic [7:0]  commit_first,
  output logic [7:0]  commit_last,
  output logic [7:0]  commit_next,
  output logic [8:0]  commit_count,
  input  logic        commit_ack,

  output logic        hold,
  output logic [7:0]  hold_flow,
  output logic        hold_next,
  output logic        deleted_valid,
  output logic [8:0]  deleted_count
);

  localparam logic [1:0] TagDel = 2'd3;

  typedef enum logic [2:0] {
    Idle,
    WaitTurn,
    Read,
    Walk,
    Commit
  } state_t;

  state_t     state_q;
  state_t     state_next;
  logic [7:0] flow_q;
  logic [8:0] target_q;
  logic [8:0] held_q;
  logic [8:0] done_q;
  logic [7:0] first_q;
  logic [7:0] pointer_q;
  logic [7:0] last_q;
  logic [7:0] next_q;
  logic       in_service;
  logic       result;
  logic [8:0] done_next;
  logic       stop;
  logic       inflight;

  // a turn that has read a segment keeps a packet in service until it ends
  always_comb begin
    in_service = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (turn_busy[c] && turn_flows[8*c +: 8] == flow_q) begin
        in_service = 1'b1;
      end
    end
  end

  assign read_req = (state_q == WaitTurn) && !in_service;
  assign read_flow = flow_q;

  // chain walk
  assign result = (state_q == Walk) && (tag_data == TagDel);
  assign inflight = (tag_now == TagDel) || (tag_last == TagDel) || (tag_data == TagDel);
  assign done_next = done_q + 9'd1;
  assign stop = data_end && (done_next >= target_q || done_next == held_q);

  always_comb begin
    link_read = 1'b0;
    link_follow = 1'b0;
    link_addr = pointer_q;
    if (state_q == Walk) begin
      if (tag_last == TagDel) begin
        link_follow = 1'b1;
        link_read = 1'b1;
      end else if (!inflight) begin
        link_read = 1'b1;
      end
    end
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      Idle: begin
        if (request) begin
          state_next = WaitTurn;
        end
      end
      WaitTurn: begin
        if (read_ack) begin
          state_next = Read;
        end
      end
      Read: begin
        if (read_done) begin
          state_next = (read_count == 9'd0) ? Idle : Walk;
        end
      end
      Walk: begin
        if (result && stop) begin
          state_next = Commit;
        end
      end
      Commit: begin
        if (commit_ack) begin
          state_next = Idle;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= Idle;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == Idle && request) begin
      flow_q <= request_flow;
      target_q <= (request_count == 9'd0) ? 9'd1 : request_count;
    end
    if (state_q == Read && read_done) begin
      held_q <= read_count;
      first_q <= read_head;
      pointer_q <= read_head;
      done_q <= 9'd0;
    end
    if (result) begin
      done_q <= done_next;
      pointer_q <= data_next;
      last_q <= data_addr;
    end
    if (result && stop) begin
      next_q <= data_next;
    end else if (snoop_valid && snoop_addr == last_q) begin
      next_q <= snoop_next;
    end
  end

  assign commit_req = (state_q == Commit);
  assign commit_flow = flow_q;
  assign commit_first = first_q;
  assign commit_last = last_q;
  assign commit_next = next_q;
  assign commit_count = done_q;

  assign idle = (state_q == Idle) && init_done;
  assign hold = (state_q != Idle);
  assign hold_next = (state_next != Idle);
  assign hold_flow = flow_q;
  assign deleted_valid = commit_ack;
  assign deleted_count = done_q;

endmodule
