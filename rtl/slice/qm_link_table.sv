module qm_link_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // reads: the dequeue slot owns the port, the walkers fill the gaps
  input  logic        deq_read,
  input  logic [7:0]  deq_addr,
  input  logic        deq_follow,
  input  logic        deq_head,
  input  logic [7:0]  flow_head,
  input  logic        walk_read,
  input  logic [7:0]  walk_addr,
  input  logic        walk_follow,
  input  logic        del_read,
  input  logic [7:0]  del_addr,
  input  logic        del_follow,

  output logic [1:0]  tag_now,
  output logic [1:0]  tag_last,
  output logic [1:0]  tag_data,
  output logic [7:0]  data_addr,
  output logic [7:0]  data_next_raw,
  output logic [14:0] data_fwd,

  // writes in priority order
  input  logic        init_write,
  input  logic [7:0]  init_addr,
  input  logic [15:0] init_data,
  input  logic        pipe_write,
  input  logic [7:0]  pipe_addr,
  input  logic [15:0] pipe_data,
  input  logic        free_write,
  input  logic [7:0]  free_addr,
  input  logic [15:0] free_data,
  input  logic        seg_write,
  input  logic [7:0]  seg_addr,
  input  logic [15:0] seg_data,
  output logic        seg_ack,

  output logic        snoop_valid,
  output logic [7:0]  snoop_addr,
  output logic [7:0]  snoop_next
);

  localparam logic [1:0] TagNone = 2'd0;
  localparam logic [1:0] TagDeq = 2'd1;
  localparam logic [1:0] TagWalk = 2'd2;
  localparam logic [1:0] TagDel = 2'd3;

  logic        read_en_q;
  logic [7:0]  read_addr_q;
  logic        read_follow_q;
  logic        read_head_q;
  logic [7:0]  read_pin_addr;
  logic [7:0]  addr_last_q;
  logic [7:0]  addr_data_q;
  logic [1:0]  tag_now_q;
  logic [1:0]  tag_last_q;
  logic [1:0]  tag_data_q;
  // bit 15 of the link word is spare
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] ram_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic        walk_ack;
  logic        del_ack;

  logic        write_en_q;
  logic [7:0]  write_addr_q;
  logic [15:0] write_data_q;
  logic        hist1_valid_q;
  logic [7:0]  hist1_addr_q;
  logic [14:0] hist1_data_q;
  logic        hist2_valid_q;
  logic [7:0]  hist2_addr_q;
  logic [14:0] hist2_data_q;

  // read port arbitration
  always_comb begin
    walk_ack = 1'b0;
    del_ack = 1'b0;
    if (!deq_read) begin
      walk_ack = walk_read;
      del_ack = del_read & ~walk_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_q <= 1'b0;
      read_follow_q <= 1'b0;
      read_head_q <= 1'b0;
      tag_now_q <= TagNone;
      tag_last_q <= TagNone;
      tag_data_q <= TagNone;
    end else begin
      read_en_q <= deq_read | walk_read | del_read;
      read_follow_q <= deq_read ? deq_follow : walk_ack ? walk_follow : del_follow;
      read_head_q <= deq_read & deq_head;
      tag_now_q <= deq_read ? TagDeq : walk_ack ? TagWalk : del_ack ? TagDel : TagNone;
      tag_last_q <= tag_now_q;
      tag_data_q <= tag_last_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q <= deq_read ? deq_addr : walk_ack ? walk_addr : del_addr;
    addr_last_q <= read_pin_addr;
    addr_data_q <= addr_last_q;
  end

  // a follow read takes its address straight from the last read data
  assign read_pin_addr = read_head_q ? flow_head : read_follow_q ? ram_rdata[7:0] : read_addr_q;

  // write port arbitration
  assign seg_ack = seg_write & ~init_write & ~pipe_write & ~free_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q <= 1'b0;
      hist1_valid_q <= 1'b0;
      hist2_valid_q <= 1'b0;
    end else begin
      write_en_q <= init_write | pipe_write | free_write | seg_write;
      hist1_valid_q <= write_en_q;
      hist2_valid_q <= hist1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      write_addr_q <= init_addr;
      write_data_q <= init_data;
    end else if (pipe_write) begin
      write_addr_q <= pipe_addr;
      write_data_q <= pipe_data;
    end else if (free_write) begin
      write_addr_q <= free_addr;
      write_data_q <= free_data;
    end else begin
      write_addr_q <= seg_addr;
      write_data_q <= seg_data;
    end
    hist1_addr_q <= write_addr_q;
    hist1_data_q <= write_data_q[14:0];
    hist2_addr_q <= hist1_addr_q;
    hist2_data_q <= hist1_data_q;
  end

  sram_tp_256x16 u_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(write_en_q),
    .write_addr  (write_addr_q),
    .write_data  (write_data_q),
    .read_enable (read_en_q),
    .read_addr   (read_pin_addr),
    .read_data   (ram_rdata)
  );

  // writes issued since the read sampled the array, newest first
  always_comb begin
    data_fwd = ram_rdata[14:0];
    if (hist2_valid_q && hist2_addr_q == addr_data_q) begin
      data_fwd = hist2_data_q;
    end
    if (hist1_valid_q && hist1_addr_q == addr_data_q) begin
      data_fwd = hist1_data_q;
    end
    if (write_en_q && write_addr_q == addr_data_q) begin
      data_fwd = write_data_q[14:0];
    end
  end

  assign tag_now = tag_now_q;
  assign tag_last = tag_last_q;
  assign tag_data = tag_data_q;
  assign data_addr = addr_data_q;
  assign data_next_raw = ram_rdata[7:0];
  assign snoop_valid = write_en_q;
  assign snoop_addr = write_addr_q;
  assign snoop_next = write_data_q[7:0];

endmodule
