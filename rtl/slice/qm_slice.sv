module qm_slice
  import olot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         enq_valid,
  input  logic [127:0] enq_data,
  input  logic         enq_seg_last,
  input  logic [5:0]   enq_bytes,
  input  logic [7:0]   enq_flow,
  input  logic         enq_pkt_first,
  input  logic         enq_pkt_last,
  input  logic         enq_abort,
  output logic         enq_credit,

  input  logic         del_valid,
  input  logic [7:0]   del_flow,
  input  logic [8:0]   del_count,
  output logic         del_ready,

  input  logic         csr_valid,
  input  logic         csr_write,
  input  logic [3:0]   csr_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         csr_rvalid,
  output logic [15:0]  csr_rdata,

  input  logic         deq_valid,
  input  logic [7:0]   deq_flow,
  input  logic [1:0]   deq_carrier,
  input  logic [13:0]  deq_allow,
  input  logic [7:0]   deq_budget,
  input  logic [3:0]   seg_go,

  output logic         seg_valid,
  output logic [127:0] seg_data,
  output logic [15:0]  seg_keep,
  output logic         seg_seg_last,
  output logic         seg_pkt_last,
  output logic [1:0]   seg_carrier,
  output logic         seg_turn_last,
  output logic [7:0]   seg_end_flow,
  output logic [13:0]  seg_end_bytes,
  output logic [7:0]   seg_end_segments,
  output logic [13:0]  seg_end_deficit,
  output logic         seg_end_empty,
  output logic         seg_end_budget,
  input  logic         seg_credit,

  output logic         evt_valid,
  output logic [7:0]   evt_flow
);

  localparam int CreditBits = $clog2(SEG_FIFO_WORDS + 1);

  // reset: one boundary stage, bypassed by scan in test mode
  logic rst_stage_q;
  logic rst_local_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage_q <= 1'b0;
    end else begin
      rst_stage_q <= 1'b1;
    end
  end

  assign rst_local_n = test_mode ? rst_n : rst_stage_q;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  // input registers
  logic         enq_valid_q;
  logic [127:0] enq_data_q;
  logic         enq_seg_last_q;
  logic [5:0]   enq_bytes_q;
  logic [7:0]   enq_flow_q;
  logic         enq_pkt_first_q;
  logic         enq_pkt_last_q;
  logic         enq_abort_q;
  logic         del_valid_q;
  logic [7:0]   del_flow_q;
  logic [8:0]   del_count_q;
  logic         csr_valid_q;
  logic         csr_write_q;
  logic [3:0]   csr_addr_q;
  logic [8:0]   csr_wdata_q;
  logic         deq_valid_q;
  logic [7:0]   deq_flow_q;
  logic [1:0]   deq_carrier_q;
  logic [13:0]  deq_allow_q;
  logic [7:0]   deq_budget_q;
  logic [3:0]   seg_go_q;
  logic         seg_credit_q;
  logic         enq_data_clk;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      enq_valid_q <= 1'b0;
      del_valid_q <= 1'b0;
      csr_valid_q <= 1'b0;
      deq_valid_q <= 1'b0;
      seg_go_q <= '0;
      seg_credit_q <= 1'b0;
    end else begin
      enq_valid_q <= enq_valid;
      del_valid_q <= del_valid;
      csr_valid_q <= csr_valid;
      deq_valid_q <= deq_valid;
      seg_go_q <= seg_go;
      seg_credit_q <= seg_credit;
    end
  end

  always_ff @(posedge clk) begin
    enq_seg_last_q <= enq_seg_last;
    enq_bytes_q <= enq_bytes;
    enq_flow_q <= enq_flow;
    enq_pkt_first_q <= enq_pkt_first;
    enq_pkt_last_q <= enq_pkt_last;
    enq_abort_q <= enq_abort;
    del_flow_q <= del_flow;
    del_count_q <= del_count;
    csr_write_q <= csr_write;
    csr_addr_q <= csr_addr;
    csr_wdata_q <= csr_wdata[8:0];
    deq_flow_q <= deq_flow;
    deq_carrier_q <= deq_carrier;
    deq_allow_q <= deq_allow;
    deq_budget_q <= deq_budget;
  end

  clock_gate u_enq_data_gate (
    .clk      (clk),
    .enable   (enq_valid),
    .scan_en  (scan_en),
    .gated_clk(enq_data_clk)
  );

  always_ff @(posedge enq_data_clk) begin
    enq_data_q <= enq_data;
  end

  // initialisation: free list chain and flow table, one entry a cycle
  logic       init_active_q;
  logic [7:0] init_index_q;
  logic       init_done;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      init_active_q <= 1'b1;
      init_index_q <= '0;
    end else if (init_active_q) begin
      init_index_q <= init_index_q + 8'd1;
      if (init_index_q == 8'd255) begin
        init_active_q <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active_q;

  // staging FIFO
  logic         head_valid;
  logic         head_beat;
  logic [127:0] head_data;
  logic [5:0]   head_bytes;
  logic [7:0]   head_flow;
  logic         head_pkt_first;
  logic         head_pkt_last;
  logic         head_abort;
  logic         head_pop;
  logic         head_release;

  qm_stage_fifo u_stage (
    .clk           (clk),
    .rst_n         (rst_local_n),
    .scan_en       (scan_en),
    .in_valid      (enq_valid_q),
    .in_data       (enq_data_q),
    .in_seg_last   (enq_seg_last_q),
    .in_bytes      (enq_bytes_q),
    .in_flow       (enq_flow_q),
    .in_pkt_first  (enq_pkt_first_q),
    .in_pkt_last   (enq_pkt_last_q),
    .in_abort      (enq_abort_q),
    .head_valid    (head_valid),
    .head_beat     (head_beat),
    .head_data     (head_data),
    .head_bytes    (head_bytes),
    .head_flow     (head_flow),
    .head_pkt_first(head_pkt_first),
    .head_pkt_last (head_pkt_last),
    .head_abort    (head_abort),
    .pop           (head_pop)
  );

  // staging credits: SEG_FIFO_WORDS after initialisation, then one per word
  logic [CreditBits-1:0] credit_owed_q;
  logic                  init_done_q;
  logic                  enq_credit_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      credit_owed_q <= '0;
      init_done_q <= 1'b0;
      enq_credit_q <= 1'b0;
    end else begin
      init_done_q <= init_done;
      enq_credit_q <= head_release | (credit_owed_q != '0);
      if (init_done && !init_done_q) begin
        credit_owed_q <= CreditBits'(SEG_FIFO_WORDS);
      end else if (credit_owed_q != '0 && !head_release) begin
        credit_owed_q <= credit_owed_q - CreditBits'(1);
      end
    end
  end

  assign enq_credit = enq_credit_q;

  // link table
  logic        grant_access;
  logic [1:0]  grant_access_carrier;
  logic [7:0]  grant_access_flow;
  logic [7:0]  flow_raw_head;
  logic        deq_slot_grant;
  logic [7:0]  deq_slot_ptr;
  logic        deq_slot_follow;
  logic        deq_slot_head;
  logic        walk_read;
  logic [7:0]  walk_addr;
  logic        walk_follow;
  logic        del_link_read;
  logic [7:0]  del_link_addr;
  logic        del_link_follow;
  logic [1:0]  tag_now;
  logic [1:0]  tag_last;
  logic [1:0]  tag_data;
  logic [7:0]  link_data_addr;
  logic [7:0]  link_next_raw;
  logic [14:0] link_data_fwd;
  logic        pipe_link_write;
  logic [7:0]  pipe_link_addr;
  logic [15:0] pipe_link_data;
  logic        free_write;
  logic [7:0]  free_addr;
  logic [15:0] free_data;
  logic        seg_write;
  logic [7:0]  seg_addr;
  logic [15:0] seg_data_word;
  logic        seg_ack;
  logic        snoop_valid;
  logic [7:0]  snoop_addr;
  logic [7:0]  snoop_next;

  qm_link_table u_link (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .scan_en    (scan_en),
    .deq_read   (deq_slot_grant),
    .deq_addr   (deq_slot_ptr),
    .deq_follow (deq_slot_follow),
    .deq_head   (deq_slot_head),
    .flow_head  (flow_raw_head),
    .walk_read  (walk_read),
    .walk_addr  (walk_addr),
    .walk_follow(walk_follow),
    .del_read   (del_link_read),
    .del_addr   (del_link_addr),
    .del_follow (del_link_follow),
    .tag_now    (tag_now),
    .tag_last   (tag_last),
    .tag_data   (tag_data),
    .data_addr  (link_data_addr),
    .data_next_raw(link_next_raw),
    .data_fwd   (link_data_fwd),
    .init_write (init_active_q),
    .init_addr  (init_index_q),
    .init_data  ({8'd0, init_index_q + 8'd1}),
    .pipe_write (pipe_link_write),
    .pipe_addr  (pipe_link_addr),
    .pipe_data  (pipe_link_data),
    .free_write (free_write),
    .free_addr  (free_addr),
    .free_data  (free_data),
    .seg_write  (seg_write),
    .seg_addr   (seg_addr),
    .seg_data   (seg_data_word),
    .seg_ack    (seg_ack),
    .snoop_valid(snoop_valid),
    .snoop_addr (snoop_addr),
    .snoop_next (snoop_next)
  );

  // free list
  logic [2:0] prefetch_count;
  logic [7:0] prefetch_first;
  logic [7:0] prefetch_second;
  logic       prefetch_pop;
  logic [8:0] free_count;
  logic       pipe_splice;
  logic [7:0] pipe_splice_first;
  logic [7:0] pipe_splice_last;
  logic [8:0] pipe_splice_count;
  logic       enq_splice;
  logic [7:0] enq_splice_first;
  logic [7:0] enq_splice_last;
  logic [8:0] enq_splice_count;
  logic       enq_splice_ack;

  qm_free_list u_free (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .init_done      (init_done),
    .walk_read      (walk_read),
    .walk_addr      (walk_addr),
    .walk_follow    (walk_follow),
    .tag_now        (tag_now),
    .tag_last       (tag_last),
    .tag_data       (tag_data),
    .data_next      (link_next_raw),
    .prefetch_count (prefetch_count),
    .prefetch_first (prefetch_first),
    .prefetch_second(prefetch_second),
    .prefetch_pop   (prefetch_pop),
    .free_count     (free_count),
    .pipe_splice    (pipe_splice),
    .pipe_first     (pipe_splice_first),
    .pipe_last      (pipe_splice_last),
    .pipe_count     (pipe_splice_count),
    .pipe_busy      (pipe_link_write),
    .enq_splice     (enq_splice),
    .enq_first      (enq_splice_first),
    .enq_last       (enq_splice_last),
    .enq_count      (enq_splice_count),
    .enq_ack        (enq_splice_ack),
    .free_write     (free_write),
    .free_addr      (free_addr),
    .free_data      (free_data)
  );

  // enqueue
  logic       enq_slot_req;
  logic [7:0] enq_slot_ptr;
  logic       enq_slot_grant;
  logic       link_req;
  logic [7:0] link_flow;
  logic [7:0] link_first;
  logic [7:0] link_last;
  logic [8:0] link_count;
  logic [5:0] link_bytes;
  logic       link_ack;
  logic       drop_space;

  qm_enqueue u_enqueue (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .head_valid     (head_valid & init_done),
    .head_bytes     (head_bytes),
    .head_flow      (head_flow),
    .head_pkt_first (head_pkt_first),
    .head_pkt_last  (head_pkt_last),
    .head_abort     (head_abort),
    .head_pop       (head_pop),
    .head_release   (head_release),
    .free_count     (free_count),
    .prefetch_count (prefetch_count),
    .prefetch_first (prefetch_first),
    .prefetch_second(prefetch_second),
    .prefetch_pop   (prefetch_pop),
    .slot_req       (enq_slot_req),
    .slot_ptr       (enq_slot_ptr),
    .slot_grant     (enq_slot_grant),
    .seg_write      (seg_write),
    .seg_addr       (seg_addr),
    .seg_data       (seg_data_word),
    .seg_ack        (seg_ack),
    .splice_req     (enq_splice),
    .splice_first   (enq_splice_first),
    .splice_last    (enq_splice_last),
    .splice_count   (enq_splice_count),
    .splice_ack     (enq_splice_ack),
    .link_req       (link_req),
    .link_flow      (link_flow),
    .link_first     (link_first),
    .link_last      (link_last),
    .link_count     (link_count),
    .link_bytes     (link_bytes),
    .link_ack       (link_ack),
    .drop_packet    (drop_space)
  );

  // flow table
  logic        grant_bypass;
  logic        end_req;
  logic [7:0]  end_flow;
  logic [8:0]  end_sent;
  logic [7:0]  end_next;
  logic [7:0]  end_last;
  logic        end_empty;
  logic        end_chain;
  logic [7:0]  end_chain_first;
  logic [8:0]  end_chain_count;
  logic        end_ack;
  logic        commit_req;
  logic [7:0]  commit_flow;
  logic [7:0]  commit_first;
  logic [7:0]  commit_last;
  logic [7:0]  commit_next;
  logic [8:0]  commit_count;
  logic        commit_ack;
  logic        read_req;
  logic [7:0]  read_flow;
  logic [1:0]  read_carrier;
  logic        read_ack;
  logic        del_read_req;
  logic [7:0]  del_read_flow;
  logic        del_read_ack;
  logic        del_hold;
  logic        del_hold_next;
  logic [7:0]  del_hold_flow;
  logic        grant_done;
  logic [1:0]  grant_done_carrier;
  logic [7:0]  grant_done_flow;
  logic [7:0]  grant_done_head;
  logic [8:0]  grant_done_count;
  logic        del_read_done;
  logic [7:0]  del_read_head;
  logic [8:0]  del_read_count;
  logic        event_valid;
  logic [7:0]  event_flow;
  logic        enq_packet;
  logic        drop_flow;
  logic [8:0]  flow_limit;

  qm_flow_table u_flow (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .scan_en           (scan_en),
    .init_write        (init_active_q),
    .init_addr         (init_index_q),
    .flow_limit        (flow_limit),
    .grant_valid       (deq_valid_q),
    .grant_flow        (deq_flow_q),
    .grant_carrier     (deq_carrier_q),
    .grant_bypass      (grant_bypass),
    .end_req           (end_req),
    .end_flow          (end_flow),
    .end_sent          (end_sent),
    .end_next          (end_next),
    .end_last          (end_last),
    .end_empty         (end_empty),
    .end_chain         (end_chain),
    .end_chain_first   (end_chain_first),
    .end_chain_count   (end_chain_count),
    .end_ack           (end_ack),
    .commit_req        (commit_req),
    .commit_flow       (commit_flow),
    .commit_first      (commit_first),
    .commit_last       (commit_last),
    .commit_next       (commit_next),
    .commit_count      (commit_count),
    .commit_ack        (commit_ack),
    .link_req          (link_req),
    .link_flow         (link_flow),
    .link_first        (link_first),
    .link_last         (link_last),
    .link_count        (link_count),
    .link_bytes        (link_bytes),
    .link_ack          (link_ack),
    .read_req          (read_req),
    .read_flow         (read_flow),
    .read_carrier      (read_carrier),
    .read_ack          (read_ack),
    .del_read_req      (del_read_req),
    .del_read_flow     (del_read_flow),
    .del_read_ack      (del_read_ack),
    .del_hold_next     (del_hold_next),
    .snoop_valid       (snoop_valid),
    .snoop_addr        (snoop_addr),
    .snoop_next        (snoop_next),
    .grant_access      (grant_access),
    .grant_access_carrier(grant_access_carrier),
    .grant_access_flow (grant_access_flow),
    .raw_head          (flow_raw_head),
    .grant_done        (grant_done),
    .grant_done_carrier(grant_done_carrier),
    .grant_done_flow   (grant_done_flow),
    .grant_done_head   (grant_done_head),
    .grant_done_count  (grant_done_count),
    .del_read_done     (del_read_done),
    .del_read_head     (del_read_head),
    .del_read_count    (del_read_count),
    .splice            (pipe_splice),
    .splice_first      (pipe_splice_first),
    .splice_last       (pipe_splice_last),
    .splice_count      (pipe_splice_count),
    .tail_write        (pipe_link_write),
    .tail_addr         (pipe_link_addr),
    .tail_data         (pipe_link_data),
    .event_valid       (event_valid),
    .event_flow        (event_flow),
    .enq_packet        (enq_packet),
    .drop_packet       (drop_flow)
  );

  // turns
  logic [3:0]   turn_busy;
  logic [31:0]  turn_flows;
  logic         word_valid;
  logic         word_data;
  logic [15:0]  word_keep;
  logic         word_seg_last;
  logic         word_pkt_last;
  logic [1:0]   word_carrier;
  logic         word_turn_last;
  logic [7:0]   word_end_flow;
  logic [13:0]  word_end_bytes;
  logic [7:0]   word_end_segments;
  logic [13:0]  word_end_deficit;
  logic         word_end_empty;
  logic         word_end_budget;
  logic         deq_packet;
  logic         deq_slot_req;

  qm_turn_engine u_turn (
    .clk              (clk),
    .rst_n            (rst_local_n),
    .grant_valid      (deq_valid_q),
    .grant_flow       (deq_flow_q),
    .grant_carrier    (deq_carrier_q),
    .grant_allow      (deq_allow_q),
    .grant_budget     (deq_budget_q),
    .grant_bypass     (grant_bypass),
    .seg_go           (seg_go_q),
    .seg_credit       (seg_credit_q),
    .read_access      (grant_access),
    .read_access_carrier(grant_access_carrier),
    .read_access_flow (grant_access_flow),
    .read_raw_head    (flow_raw_head),
    .read_done        (grant_done),
    .read_done_carrier(grant_done_carrier),
    .read_done_flow   (grant_done_flow),
    .read_done_head   (grant_done_head),
    .read_done_count  (grant_done_count),
    .read_req         (read_req),
    .read_flow        (read_flow),
    .read_carrier     (read_carrier),
    .read_ack         (read_ack),
    .end_req          (end_req),
    .end_flow         (end_flow),
    .end_sent         (end_sent),
    .end_next         (end_next),
    .end_last         (end_last),
    .end_empty        (end_empty),
    .end_chain        (end_chain),
    .end_chain_first  (end_chain_first),
    .end_chain_count  (end_chain_count),
    .end_ack          (end_ack),
    .del_hold         (del_hold),
    .del_flow         (del_hold_flow),
    .del_commit       (commit_ack),
    .turn_busy        (turn_busy),
    .turn_flows       (turn_flows),
    .slot_req         (deq_slot_req),
    .slot_ptr         (deq_slot_ptr),
    .slot_follow      (deq_slot_follow),
    .slot_head        (deq_slot_head),
    .slot_grant       (deq_slot_grant),
    .tag_data         (tag_data),
    .data_addr        (link_data_addr),
    .data_fwd         (link_data_fwd),
    .data_next_raw    (link_next_raw),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .snoop_next       (snoop_next),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_keep        (word_keep),
    .word_seg_last    (word_seg_last),
    .word_pkt_last    (word_pkt_last),
    .word_carrier     (word_carrier),
    .word_turn_last   (word_turn_last),
    .word_end_flow    (word_end_flow),
    .word_end_bytes   (word_end_bytes),
    .word_end_segments(word_end_segments),
    .word_end_deficit (word_end_deficit),
    .word_end_empty   (word_end_empty),
    .word_end_budget  (word_end_budget),
    .deq_packet       (deq_packet)
  );

  // range delete
  logic       delete_idle;
  logic       deleted;
  logic [8:0] deleted_count;

  qm_delete u_delete (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .init_done    (init_done),
    .request      (del_valid_q),
    .request_flow (del_flow_q),
    .request_count(del_count_q),
    .idle         (delete_idle),
    .turn_busy    (turn_busy),
    .turn_flows   (turn_flows),
    .read_req     (del_read_req),
    .read_flow    (del_read_flow),
    .read_ack     (del_read_ack),
    .read_done    (del_read_done),
    .read_head    (del_read_head),
    .read_count   (del_read_count),
    .link_read    (del_link_read),
    .link_addr    (del_link_addr),
    .link_follow  (del_link_follow),
    .tag_now      (tag_now),
    .tag_last     (tag_last),
    .tag_data     (tag_data),
    .data_addr    (link_data_addr),
    .data_next    (link_data_fwd[7:0]),
    .data_end     (link_data_fwd[14]),
    .snoop_valid  (snoop_valid),
    .snoop_addr   (snoop_addr),
    .snoop_next   (snoop_next),
    .commit_req   (commit_req),
    .commit_flow  (commit_flow),
    .commit_first (commit_first),
    .commit_last  (commit_last),
    .commit_next  (commit_next),
    .commit_count (commit_count),
    .commit_ack   (commit_ack),
    .hold         (del_hold),
    .hold_next    (del_hold_next),
    .hold_flow    (del_hold_flow),
    .deleted_valid(deleted),
    .deleted_count(deleted_count)
  );

  // data SRAMs and slot arbitration
  logic [127:0] data_read;

  qm_data_path u_data (
    .clk       (clk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .enq_req   (enq_slot_req),
    .enq_ptr   (enq_slot_ptr),
    .enq_grant (enq_slot_grant),
    .deq_req   (deq_slot_req),
    .deq_ptr   (deq_slot_ptr),
    .deq_follow(deq_slot_follow),
    .deq_head  (deq_slot_head),
    .flow_head (flow_raw_head),
    .deq_grant (deq_slot_grant),
    .fifo_beat (head_beat),
    .fifo_data (head_data),
    .link_next (link_next_raw),
    .read_data (data_read)
  );

  // registers
  qm_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_local_n),
    .access       (csr_valid_q),
    .write        (csr_write_q),
    .addr         (csr_addr_q),
    .wdata        (csr_wdata_q),
    .done         (csr_rvalid),
    .rdata        (csr_rdata),
    .free_count   (free_count),
    .enq_packet   (enq_packet),
    .drop_flow    (drop_flow),
    .drop_space   (drop_space),
    .deq_packet   (deq_packet),
    .deleted      (deleted),
    .deleted_count(deleted_count),
    .flow_limit   (flow_limit)
  );

  // output registers
  logic seg_data_clk;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      seg_valid <= 1'b0;
      seg_keep <= '0;
      seg_seg_last <= 1'b0;
      seg_pkt_last <= 1'b0;
      seg_carrier <= '0;
      seg_turn_last <= 1'b0;
      evt_valid <= 1'b0;
      evt_flow <= '0;
      del_ready <= 1'b0;
    end else begin
      seg_valid <= word_valid;
      seg_keep <= word_keep;
      seg_seg_last <= word_seg_last;
      seg_pkt_last <= word_pkt_last;
      seg_carrier <= word_carrier;
      seg_turn_last <= word_valid & word_turn_last;
      evt_valid <= event_valid;
      evt_flow <= event_flow;
      del_ready <= delete_idle & ~del_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_turn_last) begin
      seg_end_flow <= word_end_flow;
      seg_end_bytes <= word_end_bytes;
      seg_end_segments <= word_end_segments;
      seg_end_deficit <= word_end_deficit;
      seg_end_empty <= word_end_empty;
      seg_end_budget <= word_end_budget;
    end
  end

  clock_gate u_seg_data_gate (
    .clk      (clk),
    .enable   (word_valid & word_data),
    .scan_en  (scan_en),
    .gated_clk(seg_data_clk)
  );

  always_ff @(posedge seg_data_clk) begin
    seg_data <= data_read;
  end

endmodule
