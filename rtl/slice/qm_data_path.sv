module qm_data_path
  import olot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         enq_req,
  input  logic [7:0]   enq_ptr,
  output logic         enq_grant,
  input  logic         deq_req,
  input  logic [7:0]   deq_ptr,
  input  logic         deq_follow,
  input  logic         deq_head,
  output logic         deq_grant,

  // staging word being written, beat 1 in the second cycle of the slot
  output logic         fifo_beat,
  input  logic [127:0] fifo_data,

  // next pointer of the last link read, for back-to-back segments, and
  // the head pointer of a grant read, for the first segment of a turn
  input  logic [7:0]   link_next,
  input  logic [7:0]   flow_head,

  output logic [127:0] read_data
);

  localparam int LeadBits = $clog2(ENQUEUE_LEAD_MAX + 1);

  logic         busy_q;
  logic         second_enq_q;
  logic         second_follow_q;
  logic [7:0]   second_ptr_q;
  logic         enable_q;
  logic         write_q;
  logic [8:0]   addr_q;
  logic         follow_q;
  logic         head_q;
  logic         second_head_q;
  logic [127:0] din_q;
  logic [8:0]   pin_addr;
  logic         din_clk;
  logic [LeadBits-1:0] lead_q;
  logic         lead_reached;
  logic         pick_deq;

  // slot arbitration: enqueue first while its lead over a waiting dequeue is
  // under ENQUEUE_LEAD_MAX, so contested slots alternate once the lead is reached
  assign lead_reached = (lead_q == LeadBits'(ENQUEUE_LEAD_MAX));
  assign pick_deq = deq_req & (~enq_req | lead_reached);
  assign enq_grant = ~busy_q & enq_req & ~pick_deq;
  assign deq_grant = ~busy_q & pick_deq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= '0;
    end else if (enq_grant && deq_req) begin
      lead_q <= lead_q + LeadBits'(1);
    end else if (deq_grant && lead_q != '0) begin
      lead_q <= lead_q - LeadBits'(1);
    end
  end

  // port registers; beat 0 in the first cycle of a slot, beat 1 in the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      follow_q <= 1'b0;
      head_q <= 1'b0;
      second_enq_q <= 1'b0;
      second_follow_q <= 1'b0;
      second_head_q <= 1'b0;
    end else begin
      busy_q <= enq_grant | deq_grant;
      enable_q <= enq_grant | deq_grant | busy_q;
      write_q <= enq_grant | (busy_q & second_enq_q);
      follow_q <= deq_grant & deq_follow;
      head_q <= deq_grant & deq_head;
      second_enq_q <= enq_grant;
      second_follow_q <= deq_grant & deq_follow;
      second_head_q <= deq_grant & deq_head;
    end
  end

  always_ff @(posedge clk) begin
    second_ptr_q <= enq_grant ? enq_ptr : deq_ptr;
    if (busy_q) begin
      addr_q <= {second_head_q ? flow_head : second_follow_q ? link_next : second_ptr_q, 1'b1};
    end else begin
      addr_q <= {enq_grant ? enq_ptr : deq_ptr, 1'b0};
    end
  end

  assign fifo_beat = busy_q;

  clock_gate u_din_gate (
    .clk      (clk),
    .enable   (enq_grant | (busy_q & second_enq_q)),
    .scan_en  (scan_en),
    .gated_clk(din_clk)
  );

  always_ff @(posedge din_clk) begin
    din_q <= fifo_data;
  end

  // segment s is words 2s and 2s+1
  assign pin_addr = head_q ? {flow_head, 1'b0} : follow_q ? {link_next, 1'b0} : addr_q;

  sram_sp_512x64 u_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (enable_q),
    .write     (write_q),
    .addr      (pin_addr),
    .write_data(din_q[63:0]),
    .read_data (read_data[63:0])
  );

  sram_sp_512x64 u_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (enable_q),
    .write     (write_q),
    .addr      (pin_addr),
    .write_data(din_q[127:64]),
    .read_data (read_data[127:64])
  );

endmodule
