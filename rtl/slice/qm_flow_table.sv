module qm_flow_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        init_write,
  input  logic [7:0]  init_addr,
  input  logic [8:0]  flow_limit,

  // grant straight from the boundary register
  input  logic        grant_valid,
  input  logic [7:0]  grant_flow,
  input  logic [1:0]  grant_carrier,
  output logic        grant_bypass,

  // requests, highest priority first
  input  logic        end_req,
  input  logic [7:0]  end_flow,
  input  logic [8:0]  end_sent,
  input  logic [7:0]  end_next,
  input  logic [7:0]  end_last,
  input  logic        end_empty,
  input  logic        end_chain,
  input  logic [7:0]  end_chain_first,
  input  logic [8:0]  end_chain_count,
  output logic        end_ack,
  input  logic        commit_req,
  input  logic [7:0]  commit_flow,
  input  logic [7:0]  commit_first,
  input  logic [7:0]  commit_last,
  input  logic [7:0]  commit_next,
  input  logic [8:0]  commit_count,
  output logic        commit_ack,
  input  logic        link_req,
  input  logic [7:0]  link_flow,
  input  logic [7:0]  link_first,
  input  logic [7:0]  link_last,
  input  logic [8:0]  link_count,
  input  logic [5:0]  link_bytes,
  output logic        link_ack,
  input  logic        read_req,
  input  logic [7:0]  read_flow,
  input  logic [1:0]  read_carrier,
  output logic        read_ack,
  input  logic        del_read_req,
  input  logic [7:0]  del_read_flow,
  output logic        del_read_ack,
  input  logic        del_hold_next,

  // link writes seen by the chain pointers in flight
  input  logic        snoop_valid,
  input  logic [7:0]  snoop_addr,
  input  logic [7:0]  snoop_next,

  // grant read in the macro, and its unforwarded head
  output logic        grant_access,
  output logic [1:0]  grant_access_carrier,
  output logic [7:0]  grant_access_flow,
  output logic [7:0]  raw_head,

  // results from the compute stage
  output logic        grant_done,
  output logic [1:0]  grant_done_carrier,
  output logic [7:0]  grant_done_flow,
  output logic [7:0]  grant_done_head,
  output logic [8:0]  grant_done_count,
  output logic        del_read_done,
  output logic [7:0]  del_read_head,
  output logic [8:0]  del_read_count,
  output logic        splice,
  output logic [7:0]  splice_first,
  output logic [7:0]  splice_last,
  output logic [8:0]  splice_count,
  output logic        tail_write,
  output logic [7:0]  tail_addr,
  output logic [15:0] tail_data,
  output logic        event_valid,
  output logic [7:0]  event_flow,
  output logic        enq_packet,
  output logic        drop_packet
);

  localparam logic [2:0] OpNone = 3'd0;
  localparam logic [2:0] OpGrant = 3'd1;
  localparam logic [2:0] OpEnd = 3'd2;
  localparam logic [2:0] OpLink = 3'd3;
  localparam logic [2:0] OpDelRead = 3'd4;
  localparam logic [2:0] OpCommit = 3'd5;

  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] flow;
    logic [1:0] carrier;
    logic [7:0] first;
    logic [7:0] last;
    logic [7:0] next;
    logic [8:0] count;
    logic [8:0] chain_count;
    logic [5:0] bytes;
    logic       empty;
    logic       chain;
    logic       track;
  } op_t;

  typedef struct packed {
    logic [5:0] tail_bytes;
    logic       listed;
    logic [8:0] count;
    logic [7:0] tail;
    logic [7:0] head;
  } entry_t;

  op_t    request;
  op_t    op_issue_q;
  op_t    op_pins;
  op_t    op_access_q;
  op_t    op_compute_q;
  logic [7:0] compute_next;
  logic   bypass_ok_q;

  logic   write_en_q;
  logic [7:0] write_addr_q;
  entry_t write_data_q;
  logic   hist1_valid_q;
  logic [7:0] hist1_addr_q;
  entry_t hist1_data_q;
  logic   hist2_valid_q;
  logic [7:0] hist2_addr_q;
  entry_t hist2_data_q;
  logic [31:0] ram_rdata;
  entry_t current;
  entry_t updated;
  logic   write_en;
  logic [9:0] link_sum;
  logic   link_drop;
  logic [8:0] remaining;

  function automatic op_t snoop(input op_t op, input logic valid, input logic [7:0] addr,
                                input logic [7:0] next);
    op_t result;
    result = op;
    if (op.track && valid && addr == op.last) begin
      result.next = next;
    end
    return result;
  endfunction

  // request arbitration into the issue register
  always_comb begin
    request = '0;
    end_ack = 1'b0;
    commit_ack = 1'b0;
    link_ack = 1'b0;
    read_ack = 1'b0;
    del_read_ack = 1'b0;
    if (end_req) begin
      end_ack = 1'b1;
      request.kind = OpEnd;
      request.flow = end_flow;
      request.count = end_sent;
      request.next = end_next;
      request.last = end_last;
      request.empty = end_empty;
      request.chain = end_chain;
      request.first = end_chain_first;
      request.chain_count = end_chain_count;
      request.track = end_empty;
    end else if (commit_req) begin
      commit_ack = 1'b1;
      request.kind = OpCommit;
      request.flow = commit_flow;
      request.first = commit_first;
      request.last = commit_last;
      request.next = commit_next;
      request.count = commit_count;
      request.chain_count = commit_count;
      request.chain = 1'b1;
      request.track = 1'b1;
    end else if (link_req) begin
      link_ack = 1'b1;
      request.kind = OpLink;
      request.flow = link_flow;
      request.first = link_first;
      request.last = link_last;
      request.count = link_count;
      request.chain_count = link_count;
      request.bytes = link_bytes;
    end else if (read_req) begin
      read_ack = 1'b1;
      request.kind = OpGrant;
      request.flow = read_flow;
      request.carrier = read_carrier;
    end else if (del_read_req) begin
      del_read_ack = 1'b1;
      request.kind = OpDelRead;
      request.flow = del_read_flow;
    end
  end

  // a fresh grant goes to the pins directly when nothing else is issued
  assign grant_bypass = grant_valid & bypass_ok_q;

  always_comb begin
    op_pins = op_issue_q;
    if (grant_bypass) begin
      op_pins = '0;
      op_pins.kind = OpGrant;
      op_pins.flow = grant_flow;
      op_pins.carrier = grant_carrier;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_issue_q <= '0;
      op_access_q <= '0;
      op_compute_q <= '0;
      bypass_ok_q <= 1'b0;
    end else begin
      op_issue_q <= snoop(request, snoop_valid, snoop_addr, snoop_next);
      op_access_q <= snoop(op_pins, snoop_valid, snoop_addr, snoop_next);
      op_compute_q <= snoop(op_access_q, snoop_valid, snoop_addr, snoop_next);
      bypass_ok_q <= (request.kind == OpNone) & ~del_hold_next & ~init_write;
    end
  end

  sram_tp_256x32 u_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(write_en_q),
    .write_addr  (write_addr_q),
    .write_data  (write_data_q),
    .read_enable (op_pins.kind != OpNone),
    .read_addr   (op_pins.flow),
    .read_data   (ram_rdata)
  );

  // compute stage, newest write first
  assign compute_next = (op_compute_q.track && snoop_valid && snoop_addr == op_compute_q.last) ? snoop_next
                                                                                           : op_compute_q.next;

  always_comb begin
    current = entry_t'(ram_rdata);
    if (hist2_valid_q && hist2_addr_q == op_compute_q.flow) begin
      current = hist2_data_q;
    end
    if (hist1_valid_q && hist1_addr_q == op_compute_q.flow) begin
      current = hist1_data_q;
    end
    if (write_en_q && write_addr_q == op_compute_q.flow) begin
      current = write_data_q;
    end
  end

  assign link_sum = {1'b0, current.count} + {1'b0, op_compute_q.count};
  assign link_drop = link_sum > {1'b0, flow_limit};
  assign remaining = current.count - op_compute_q.count;

  always_comb begin
    updated = current;
    write_en = 1'b0;
    splice = 1'b0;
    splice_first = op_compute_q.first;
    splice_last = op_compute_q.last;
    splice_count = op_compute_q.chain_count;
    tail_write = 1'b0;
    tail_addr = current.tail;
    tail_data = {1'b0, 1'b1, current.tail_bytes, op_compute_q.first};
    event_valid = 1'b0;
    enq_packet = 1'b0;
    drop_packet = 1'b0;
    case (op_compute_q.kind)
      OpLink: begin
        if (link_drop) begin
          splice = 1'b1;
          drop_packet = 1'b1;
        end else begin
          write_en = 1'b1;
          enq_packet = 1'b1;
          updated.count = link_sum[8:0];
          updated.tail = op_compute_q.last;
          updated.tail_bytes = op_compute_q.bytes;
          if (current.count == 9'd0) begin
            updated.head = op_compute_q.first;
          end else begin
            tail_write = 1'b1;
          end
          if (!current.listed) begin
            updated.listed = 1'b1;
            event_valid = 1'b1;
          end
        end
      end
      OpEnd: begin
        write_en = 1'b1;
        updated.count = remaining;
        if (op_compute_q.count != 9'd0) begin
          updated.head = compute_next;
        end
        // packets linked during the turn are activated again
        if (op_compute_q.empty) begin
          if (remaining == 9'd0) begin
            updated.listed = 1'b0;
          end else begin
            updated.listed = 1'b1;
            event_valid = 1'b1;
          end
        end
        splice = op_compute_q.chain;
      end
      OpCommit: begin
        write_en = 1'b1;
        updated.count = remaining;
        if (remaining != 9'd0) begin
          updated.head = compute_next;
        end
        splice = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign grant_access = (op_access_q.kind == OpGrant);
  assign grant_access_carrier = op_access_q.carrier;
  assign grant_access_flow = op_access_q.flow;
  assign raw_head = ram_rdata[7:0];

  assign grant_done = (op_compute_q.kind == OpGrant);
  assign grant_done_carrier = op_compute_q.carrier;
  assign grant_done_flow = op_compute_q.flow;
  assign grant_done_head = current.head;
  assign grant_done_count = current.count;
  assign del_read_done = (op_compute_q.kind == OpDelRead);
  assign del_read_head = current.head;
  assign del_read_count = current.count;
  assign event_flow = op_compute_q.flow;

  // write register at the pins and its history for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      hist1_valid_q <= 1'b0;
      hist2_valid_q <= 1'b0;
    end else begin
      write_en_q <= write_en | init_write;
      hist1_valid_q <= write_en_q;
      hist2_valid_q <= hist1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= init_write ? init_addr : op_compute_q.flow;
    write_data_q <= init_write ? '0 : updated;
    hist1_addr_q <= write_addr_q;
    hist1_data_q <= write_data_q;
    hist2_addr_q <= hist1_addr_q;
    hist2_data_q <= hist1_data_q;
  end

endmodule
