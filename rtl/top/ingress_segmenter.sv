module ingress_segmenter
  import olot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init_done,

  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic [9:0]   in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic [3:0]   enq_valid,
  output logic [127:0] enq_data,
  output logic         enq_seg_last,
  output logic [5:0]   enq_bytes,
  output logic [7:0]   enq_flow,
  output logic         enq_pkt_first,
  output logic         enq_pkt_last,
  output logic         enq_abort,
  input  logic [3:0]   enq_credit,

  output logic         drop_oversize,
  output logic         drop_malformed
);

  localparam int CREDIT_BITS = $clog2(SEG_FIFO_WORDS + 1);
  localparam int LAST_GOOD_BEAT = MAX_PACKET_BYTES / 16 - 1;

  // skid buffer, two beats
  logic [127:0] skid_data [2];
  logic [15:0]  skid_keep [2];
  logic [9:0]   skid_user [2];
  logic [1:0]   skid_last;
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [1:0]   skid_clk;

  assign push = in_tvalid && ready_q;
  assign in_tready = ready_q;

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic [127:0] data;
    logic [15:0]  keep;
    logic [9:0]   user;
    logic         last;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (skid_write_ptr == i[0])),
      .scan_en  (scan_en),
      .gated_clk(skid_clk[i])
    );

    always_ff @(posedge skid_clk[i]) begin
      data <= in_tdata;
      keep <= in_tkeep;
      user <= in_tuser;
      last <= in_tlast;
    end

    assign skid_data[i] = data;
    assign skid_keep[i] = keep;
    assign skid_user[i] = user;
    assign skid_last[i] = last;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end
      skid_count <= skid_count_next;
      ready_q <= init_done && (skid_count_next != 2'd2);
    end
  end

  // head beat checks
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [9:0]   beat_user;
  logic         beat_last;
  logic [4:0]   beat_bytes;
  logic         keep_contiguous;
  logic         beat_bad;
  logic         beat_oversize;
  logic         beat_fail;

  assign beat_valid = (skid_count != 2'd0);
  assign beat_data = skid_data[skid_read_ptr];
  assign beat_keep = skid_keep[skid_read_ptr];
  assign beat_user = skid_user[skid_read_ptr];
  assign beat_last = skid_last[skid_read_ptr];

  // contiguous from byte 0: no enabled byte above a disabled one
  assign keep_contiguous = beat_keep[0] && (((beat_keep >> 1) & ~beat_keep) == 16'd0);
  assign beat_bad = beat_last ? !keep_contiguous : (beat_keep != 16'hFFFF);

  always_comb begin
    beat_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (beat_keep[i]) begin
        beat_bytes = 5'(i + 1);
      end
    end
  end

  // packet state
  logic       in_packet;
  logic [9:0] packet_flow;
  logic [7:0] beat_index;
  logic       dropping;
  logic       drop_is_malformed;
  logic       sent_any;
  logic       abort_pending;
  logic [1:0] abort_slice;
  logic [7:0] abort_flow;

  logic [9:0] beat_flow;
  logic       beat_first_segment;

  assign beat_flow = in_packet ? packet_flow : beat_user;
  assign beat_first_segment = (beat_index[7:1] == 7'd0);
  assign beat_oversize = (beat_index > 8'(LAST_GOOD_BEAT)) || ((beat_index == 8'(LAST_GOOD_BEAT)) && !beat_last);
  assign beat_fail = beat_bad || beat_oversize;

  // held beat of the segment being formed
  logic         held_valid;
  logic         held_second;
  logic         held_single;
  logic [127:0] held_data;
  logic [5:0]   held_bytes;
  logic [9:0]   held_flow;
  logic         held_pkt_first;
  logic         held_pkt_last;
  logic         held_load;
  logic         held_clk;

  // staging credit per slice
  logic [CREDIT_BITS-1:0] credit [4];
  logic [3:0]             credit_taken;
  logic [3:0]             enq_credit_q;

  // decision
  logic         send_beat;
  logic         send_abort;
  logic [127:0] send_data;
  logic         send_seg_last;
  logic [5:0]   send_bytes;
  logic [9:0]   send_flow;
  logic         send_pkt_first;
  logic         send_pkt_last;
  logic         next_held_valid;
  logic         next_held_second;
  logic         next_held_single;
  logic [5:0]   next_held_bytes;
  logic         next_held_pkt_last;
  logic         packet_end;
  logic         packet_fail;
  logic         beat_credit;
  logic         held_credit;
  logic         send_first;

  assign beat_credit = (credit[beat_flow[9:8]] != '0) || enq_credit_q[beat_flow[9:8]];
  assign held_credit = (credit[held_flow[9:8]] != '0) || enq_credit_q[held_flow[9:8]];

  always_comb begin
    pop = 1'b0;
    send_beat = 1'b0;
    send_abort = 1'b0;
    send_data = held_data;
    send_seg_last = 1'b0;
    send_bytes = held_bytes;
    send_flow = held_flow;
    send_pkt_first = held_pkt_first;
    send_pkt_last = held_pkt_last;
    held_load = 1'b0;
    next_held_valid = held_valid;
    next_held_second = held_second;
    next_held_single = held_single;
    next_held_bytes = held_bytes;
    next_held_pkt_last = held_pkt_last;
    packet_end = 1'b0;
    packet_fail = 1'b0;

    if (abort_pending) begin
      // abort marker goes out before the next packet is looked at
      if ((credit[abort_slice] != '0) || enq_credit_q[abort_slice]) begin
        send_abort = 1'b1;
        send_seg_last = 1'b1;
        send_flow = {abort_slice, abort_flow};
      end
    end else if (held_valid && held_second) begin
      // a held one-beat segment is the first word of its segment and needs a credit
      if (!held_single || held_credit) begin
        send_beat = 1'b1;
        send_seg_last = 1'b1;
        next_held_valid = 1'b0;
        next_held_single = 1'b0;
        if (beat_valid && !dropping && !beat_fail) begin
          pop = 1'b1;
          held_load = 1'b1;
          next_held_valid = 1'b1;
          if (beat_last) begin
            next_held_second = 1'b1;
            next_held_single = 1'b1;
            next_held_bytes = 6'(beat_bytes);
            next_held_pkt_last = 1'b1;
            packet_end = 1'b1;
          end else begin
            next_held_second = 1'b0;
            next_held_bytes = 6'd16;
            next_held_pkt_last = 1'b0;
          end
        end
      end
    end else if (held_valid) begin
      if (beat_valid) begin
        if (beat_fail) begin
          pop = 1'b1;
          packet_fail = 1'b1;
          next_held_valid = 1'b0;
          packet_end = beat_last;
        end else if (beat_credit) begin
          pop = 1'b1;
          send_beat = 1'b1;
          send_pkt_last = beat_last;
          held_load = 1'b1;
          next_held_second = 1'b1;
          next_held_bytes = 6'd16 + 6'(beat_bytes);
          next_held_pkt_last = beat_last;
          packet_end = beat_last;
        end
      end
    end else if (beat_valid) begin
      if (dropping) begin
        pop = 1'b1;
        packet_end = beat_last;
      end else if (beat_fail) begin
        pop = 1'b1;
        packet_fail = 1'b1;
        packet_end = beat_last;
      end else if (beat_last) begin
        if (beat_credit) begin
          pop = 1'b1;
          send_beat = 1'b1;
          send_data = beat_data;
          send_seg_last = 1'b1;
          send_bytes = 6'(beat_bytes);
          send_flow = beat_flow;
          send_pkt_first = beat_first_segment;
          send_pkt_last = 1'b1;
          packet_end = 1'b1;
        end
      end else begin
        pop = 1'b1;
        held_load = 1'b1;
        next_held_valid = 1'b1;
        next_held_second = 1'b0;
        next_held_bytes = 6'd16;
        next_held_pkt_last = 1'b0;
      end
    end
  end

  assign send_first = send_beat && !(held_valid && held_second && !held_single);

  // credit is taken by the first word of a segment and by an abort marker
  always_comb begin
    credit_taken = 4'd0;
    if (send_abort) begin
      credit_taken[abort_slice] = 1'b1;
    end
    if (send_first) begin
      credit_taken[send_flow[9:8]] = 1'b1;
    end
  end

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (held_load),
    .scan_en  (scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= beat_data;
    held_flow <= beat_flow;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_second <= 1'b0;
      held_single <= 1'b0;
      held_bytes <= 6'd0;
      held_pkt_first <= 1'b0;
      held_pkt_last <= 1'b0;
    end else begin
      held_valid <= next_held_valid;
      held_second <= next_held_second;
      held_single <= next_held_single;
      held_bytes <= next_held_bytes;
      held_pkt_last <= next_held_pkt_last;
      if (held_load && (!next_held_second || next_held_single)) begin
        held_pkt_first <= beat_first_segment;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_flow <= 10'd0;
      beat_index <= 8'd0;
      dropping <= 1'b0;
      drop_is_malformed <= 1'b0;
      sent_any <= 1'b0;
      abort_pending <= 1'b0;
      abort_slice <= 2'd0;
      abort_flow <= 8'd0;
      drop_oversize <= 1'b0;
      drop_malformed <= 1'b0;
    end else begin
      drop_oversize <= 1'b0;
      drop_malformed <= 1'b0;

      if (pop) begin
        if (!in_packet) begin
          packet_flow <= beat_user;
        end
        in_packet <= 1'b1;
        if (beat_index != 8'hFF) begin
          beat_index <= beat_index + 8'd1;
        end
      end

      if (send_first && !send_pkt_last) begin
        sent_any <= 1'b1;
      end

      if (packet_fail && !dropping) begin
        dropping <= 1'b1;
        drop_is_malformed <= beat_bad;
        abort_pending <= sent_any;
        abort_slice <= beat_flow[9:8];
        abort_flow <= beat_flow[7:0];
      end

      if (send_abort) begin
        abort_pending <= 1'b0;
      end

      if (packet_end) begin
        in_packet <= 1'b0;
        beat_index <= 8'd0;
        sent_any <= 1'b0;
        dropping <= 1'b0;
        if (dropping) begin
          drop_malformed <= drop_is_malformed;
          drop_oversize <= !drop_is_malformed;
        end else if (packet_fail) begin
          drop_malformed <= beat_bad;
          drop_oversize <= !beat_bad;
        end
      end
    end
  end

  // staging credit counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_credit_q <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        credit[s] <= '0;
      end
    end else begin
      enq_credit_q <= enq_credit;
      for (int s = 0; s < 4; s++) begin
        if (enq_credit_q[s] && !credit_taken[s]) begin
          credit[s] <= credit[s] + 1'b1;
        end else if (!enq_credit_q[s] && credit_taken[s]) begin
          credit[s] <= credit[s] - 1'b1;
        end
      end
    end
  end

  // staging bus register
  logic enq_clk;
  logic send_any;

  assign send_any = send_beat || send_abort;

  clock_gate u_enq_gate (
    .clk      (clk),
    .enable   (send_beat),
    .scan_en  (scan_en),
    .gated_clk(enq_clk)
  );

  always_ff @(posedge enq_clk) begin
    enq_data <= send_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_valid <= 4'd0;
      enq_seg_last <= 1'b0;
      enq_bytes <= 6'd0;
      enq_flow <= 8'd0;
      enq_pkt_first <= 1'b0;
      enq_pkt_last <= 1'b0;
      enq_abort <= 1'b0;
    end else begin
      enq_valid <= 4'd0;
      if (send_any) begin
        enq_valid[send_flow[9:8]] <= 1'b1;
        enq_seg_last <= send_seg_last;
        enq_bytes <= send_bytes;
        enq_flow <= send_flow[7:0];
        enq_pkt_first <= send_pkt_first;
        enq_pkt_last <= send_pkt_last;
        enq_abort <= send_abort;
      end
    end
  end

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    credit[0] <= CREDIT_BITS'(SEG_FIFO_WORDS) && credit[1] <= CREDIT_BITS'(SEG_FIFO_WORDS) &&
    credit[2] <= CREDIT_BITS'(SEG_FIFO_WORDS) && credit[3] <= CREDIT_BITS'(SEG_FIFO_WORDS));

endmodule
