module qm_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,

  // walker reads on the link table
  output logic       walk_read,
  output logic [7:0] walk_addr,
  output logic       walk_follow,
  input  logic [1:0] tag_now,
  input  logic [1:0] tag_last,
  input  logic [1:0] tag_data,
  input  logic [7:0] data_next,

  // prefetched pointers
  output logic [2:0] prefetch_count,
  output logic [7:0] prefetch_first,
  output logic [7:0] prefetch_second,
  input  logic       prefetch_pop,
  output logic [8:0] free_count,

  // returned chains; the pipeline's chain is always taken
  input  logic       pipe_splice,
  input  logic [7:0] pipe_first,
  input  logic [7:0] pipe_last,
  input  logic [8:0] pipe_count,
  input  logic       pipe_busy,
  input  logic       enq_splice,
  input  logic [7:0] enq_first,
  input  logic [7:0] enq_last,
  input  logic [8:0] enq_count,
  output logic       enq_ack,

  output logic       free_write,
  output logic [7:0] free_addr,
  output logic [15:0] free_data
);

  localparam logic [1:0] TagWalk = 2'd2;
  localparam int Depth = 4;

  logic [7:0] head_q;
  logic [7:0] tail_q;
  logic [8:0] unwalked_q;
  logic       pending_q;
  logic [8:0] pending_count_q;
  logic [7:0] fifo_q [Depth];
  logic [2:0] count_q;

  logic       splice_any;
  logic [7:0] splice_first;
  logic [7:0] splice_last;
  logic [8:0] splice_count;
  logic       chain_empty;
  logic       walk_inflight;
  logic       walk_result;
  logic       take_last;
  logic       push;
  logic [7:0] push_value;
  logic [2:0] count_next;
  logic [8:0] unwalked_next;

  // splice selection
  always_comb begin
    enq_ack = 1'b0;
    splice_any = 1'b0;
    splice_first = pipe_first;
    splice_last = pipe_last;
    splice_count = pipe_count;
    if (pipe_splice) begin
      splice_any = 1'b1;
    end else if (!pipe_busy && enq_splice) begin
      enq_ack = 1'b1;
      splice_any = 1'b1;
      splice_first = enq_first;
      splice_last = enq_last;
      splice_count = enq_count;
    end
  end

  // a chain joins the free list by linking the old tail to it, and its
  // count is released a cycle after that write so the walker never reads
  // the old tail before the write has landed
  assign chain_empty = (unwalked_q == 9'd0);
  assign free_write = splice_any & ~chain_empty;
  assign free_addr = tail_q;
  assign free_data = {8'd0, splice_first};

  // walker
  assign walk_inflight = (tag_now == TagWalk) | (tag_last == TagWalk) | (tag_data == TagWalk);
  assign walk_result = (tag_data == TagWalk);

  always_comb begin
    walk_read = 1'b0;
    walk_follow = 1'b0;
    walk_addr = head_q;
    if (init_done) begin
      if (tag_last == TagWalk) begin
        walk_follow = 1'b1;
        walk_read = (unwalked_q >= 9'd3) && ({1'b0, count_q} + 4'd2 <= Depth[3:0]);
      end else if (!walk_inflight) begin
        walk_read = (unwalked_q >= 9'd2) && ({1'b0, count_q} + 4'd1 <= Depth[3:0]);
      end
    end
  end

  assign take_last = init_done && !walk_inflight && (unwalked_q == 9'd1) && !pending_q && !splice_any
                     && (count_q < Depth[2:0]);

  assign push = walk_result | take_last;
  assign push_value = head_q;

  always_comb begin
    count_next = count_q;
    if (push && !prefetch_pop) begin
      count_next = count_q + 3'd1;
    end
    if (!push && prefetch_pop) begin
      count_next = count_q - 3'd1;
    end
  end

  always_comb begin
    unwalked_next = unwalked_q;
    if (walk_result || take_last) begin
      unwalked_next = unwalked_next - 9'd1;
    end
    if (pending_q) begin
      unwalked_next = unwalked_next + pending_count_q;
    end
    if (splice_any && chain_empty) begin
      unwalked_next = splice_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= 8'd0;
      tail_q <= 8'd255;
      unwalked_q <= 9'd256;
      pending_q <= 1'b0;
      pending_count_q <= 9'd0;
      count_q <= 3'd0;
    end else begin
      count_q <= count_next;
      unwalked_q <= unwalked_next;
      pending_q <= splice_any & ~chain_empty;
      pending_count_q <= splice_count;
      if (splice_any) begin
        tail_q <= splice_last;
      end
      if (splice_any && chain_empty) begin
        head_q <= splice_first;
      end else if (walk_result) begin
        head_q <= data_next;
      end
    end
  end

  // prefetch queue, oldest in entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (prefetch_pop) begin
        if (i + 1 < Depth) begin
          fifo_q[i] <= fifo_q[i+1];
        end
        if (push && 3'(i + 1) == count_q) begin
          fifo_q[i] <= push_value;
        end
      end else if (push && 3'(i) == count_q) begin
        fifo_q[i] <= push_value;
      end
    end
  end

  assign prefetch_count = count_q;
  assign prefetch_first = fifo_q[0];
  assign prefetch_second = fifo_q[1];
  assign free_count = unwalked_q + {6'd0, count_q} + (pending_q ? pending_count_q : 9'd0);

endmodule
