module qm_enqueue (
  input  logic        clk,
  input  logic        rst_n,

  // staging FIFO head
  input  logic        head_valid,
  input  logic [5:0]  head_bytes,
  input  logic [7:0]  head_flow,
  input  logic        head_pkt_first,
  input  logic        head_pkt_last,
  input  logic        head_abort,
  output logic        head_pop,
  output logic        head_release,

  // free pointers
  input  logic [8:0]  free_count,
  input  logic [2:0]  prefetch_count,
  input  logic [7:0]  prefetch_first,
  input  logic [7:0]  prefetch_second,
  output logic        prefetch_pop,

  // data slot
  output logic        slot_req,
  output logic [7:0]  slot_ptr,
  input  logic        slot_grant,

  // link word of each segment
  output logic        seg_write,
  output logic [7:0]  seg_addr,
  output logic [15:0] seg_data,
  input  logic        seg_ack,

  // chain of a dropped packet
  output logic        splice_req,
  output logic [7:0]  splice_first,
  output logic [7:0]  splice_last,
  output logic [8:0]  splice_count,
  input  logic        splice_ack,

  // packet link to its flow
  output logic        link_req,
  output logic [7:0]  link_flow,
  output logic [7:0]  link_first,
  output logic [7:0]  link_last,
  output logic [8:0]  link_count,
  output logic [5:0]  link_bytes,
  input  logic        link_ack,

  output logic        drop_packet
);

  logic       open_q;
  logic       dropping_q;
  logic [7:0] first_q;
  logic [7:0] last_q;
  logic [6:0] count_q;
  logic       slot_busy_q;

  logic       seg_pending_q;
  logic       seg_for_link_q;
  logic [7:0] seg_addr_q;
  logic [15:0] seg_data_q;

  logic       splice_pending_q;
  logic [7:0] splice_first_q;
  logic [7:0] splice_last_q;
  logic [6:0] splice_count_q;

  logic       link_pending_q;
  logic [7:0] link_flow_q;
  logic [7:0] link_first_q;
  logic [7:0] link_last_q;
  logic [6:0] link_count_q;
  logic [5:0] link_bytes_q;

  logic       close;
  logic       close_ok;
  logic       need_two;
  logic       exhausted;
  logic       take_slot;
  logic       discard;
  logic       start_dropping;
  logic       stop_dropping;
  logic [7:0] packet_first;
  logic [6:0] packet_count;

  // an abort, or a new packet over an open one, returns the open chain
  assign close = head_valid && open_q && (head_abort || head_pkt_first);
  assign close_ok = !seg_pending_q && !splice_pending_q && !slot_busy_q;
  assign need_two = !head_pkt_last;
  assign exhausted = free_count < (need_two ? 9'd2 : 9'd1);

  always_comb begin
    head_pop = 1'b0;
    slot_req = 1'b0;
    discard = 1'b0;
    start_dropping = 1'b0;
    stop_dropping = 1'b0;
    drop_packet = 1'b0;
    if (head_valid && !slot_busy_q) begin
      if (close) begin
        head_pop = close_ok && head_abort;
      end else if (head_abort) begin
        head_pop = 1'b1;
        stop_dropping = 1'b1;
      end else if (dropping_q && !head_pkt_first) begin
        head_pop = 1'b1;
        stop_dropping = head_pkt_last;
      end else if (exhausted) begin
        if (!open_q || close_ok) begin
          head_pop = 1'b1;
          discard = 1'b1;
          drop_packet = 1'b1;
          start_dropping = !head_pkt_last;
          stop_dropping = head_pkt_last;
        end
      end else begin
        slot_req = (prefetch_count >= (need_two ? 3'd2 : 3'd1)) && !seg_pending_q
                   && !(head_pkt_last && link_pending_q);
      end
    end
    if (slot_busy_q) begin
      head_pop = 1'b1;
    end
  end

  assign take_slot = slot_req && slot_grant;
  assign prefetch_pop = take_slot;
  assign slot_ptr = prefetch_first;
  assign packet_first = (open_q && !head_pkt_first) ? first_q : prefetch_first;
  assign packet_count = (open_q && !head_pkt_first) ? count_q + 7'd1 : 7'd1;

  // a word that a slot reads is released at the grant, a cycle ahead of its pop, since no
  // word written on the credit can reach the FIFO before the slot has read its second beat
  assign head_release = take_slot | (head_pop & ~slot_busy_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      dropping_q <= 1'b0;
      slot_busy_q <= 1'b0;
      seg_pending_q <= 1'b0;
      seg_for_link_q <= 1'b0;
      splice_pending_q <= 1'b0;
      link_pending_q <= 1'b0;
    end else begin
      slot_busy_q <= take_slot;

      if (close && close_ok && !slot_busy_q) begin
        open_q <= 1'b0;
        splice_pending_q <= 1'b1;
      end else if (discard && open_q) begin
        open_q <= 1'b0;
        splice_pending_q <= 1'b1;
      end else if (splice_ack) begin
        splice_pending_q <= 1'b0;
      end

      if (start_dropping) begin
        dropping_q <= 1'b1;
      end else if (stop_dropping || (head_valid && head_pkt_first && !close)) begin
        dropping_q <= 1'b0;
      end

      if (take_slot) begin
        open_q <= !head_pkt_last;
        seg_pending_q <= 1'b1;
        seg_for_link_q <= head_pkt_last;
      end else if (seg_ack) begin
        seg_pending_q <= 1'b0;
        seg_for_link_q <= 1'b0;
      end

      if (take_slot && head_pkt_last) begin
        link_pending_q <= 1'b1;
      end else if (link_ack) begin
        link_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_slot) begin
      first_q <= packet_first;
      last_q <= prefetch_first;
      count_q <= packet_count;
      seg_addr_q <= prefetch_first;
      seg_data_q <= {1'b0, head_pkt_last, head_bytes, head_pkt_last ? 8'd0 : prefetch_second};
    end
    if ((close && close_ok && !slot_busy_q) || (discard && open_q)) begin
      splice_first_q <= first_q;
      splice_last_q <= last_q;
      splice_count_q <= count_q;
    end
    if (take_slot && head_pkt_last) begin
      link_flow_q <= head_flow;
      link_first_q <= packet_first;
      link_last_q <= prefetch_first;
      link_count_q <= packet_count;
      link_bytes_q <= head_bytes;
    end
  end

  assign seg_write = seg_pending_q;
  assign seg_addr = seg_addr_q;
  assign seg_data = seg_data_q;

  assign splice_req = splice_pending_q;
  assign splice_first = splice_first_q;
  assign splice_last = splice_last_q;
  assign splice_count = {2'd0, splice_count_q};

  // the packet is linked once its last link word is written
  assign link_req = link_pending_q && !seg_for_link_q;
  assign link_flow = link_flow_q;
  assign link_first = link_first_q;
  assign link_last = link_last_q;
  assign link_count = {2'd0, link_count_q};
  assign link_bytes = link_bytes_q;

endmodule
