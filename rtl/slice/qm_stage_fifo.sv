module qm_stage_fifo
  import olot_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_seg_last,
  input  logic [5:0]   in_bytes,
  input  logic [7:0]   in_flow,
  input  logic         in_pkt_first,
  input  logic         in_pkt_last,
  input  logic         in_abort,

  output logic         head_valid,
  input  logic         head_beat,
  output logic [127:0] head_data,
  output logic [5:0]   head_bytes,
  output logic [7:0]   head_flow,
  output logic         head_pkt_first,
  output logic         head_pkt_last,
  output logic         head_abort,
  input  logic         pop
);

  localparam int Words = SEG_FIFO_WORDS;
  localparam int IndexBits = $clog2(Words);

  typedef struct packed {
    logic [5:0] bytes;
    logic [7:0] flow;
    logic       pkt_first;
    logic       pkt_last;
    logic       abort_marker;
  } fields_t;

  logic [127:0] beat0 [Words];
  logic [127:0] beat1 [Words];
  fields_t      fields [Words];
  logic [IndexBits-1:0] write_q;
  logic [IndexBits-1:0] read_q;
  logic [IndexBits:0]   count_q;
  logic         second_q;
  fields_t      in_fields;

  assign in_fields = '{bytes: in_bytes, flow: in_flow, pkt_first: in_pkt_first,
                       pkt_last: in_pkt_last, abort_marker: in_abort};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
    end else begin
      if (in_valid) begin
        second_q <= ~in_seg_last;
      end
      if (in_valid && in_seg_last) begin
        write_q <= (write_q == IndexBits'(Words - 1)) ? '0 : write_q + IndexBits'(1);
      end
      if (pop) begin
        read_q <= (read_q == IndexBits'(Words - 1)) ? '0 : read_q + IndexBits'(1);
      end
      count_q <= count_q + ((in_valid && in_seg_last) ? (IndexBits+1)'(1) : '0) - (pop ? (IndexBits+1)'(1) : '0);
    end
  end

  // one gated clock per beat and per field group of each word
  for (genvar i = 0; i < Words; i++) begin : g_word
    logic beat0_clk;
    logic beat1_clk;
    logic fields_clk;
    logic selected;
    logic [127:0] beat0_q;
    logic [127:0] beat1_q;
    fields_t fields_q;

    assign selected = in_valid && write_q == IndexBits'(i);

    clock_gate u_beat0_gate (
      .clk      (clk),
      .enable   (selected & ~second_q),
      .scan_en  (scan_en),
      .gated_clk(beat0_clk)
    );

    clock_gate u_beat1_gate (
      .clk      (clk),
      .enable   (selected & second_q),
      .scan_en  (scan_en),
      .gated_clk(beat1_clk)
    );

    clock_gate u_fields_gate (
      .clk      (clk),
      .enable   (selected & in_seg_last),
      .scan_en  (scan_en),
      .gated_clk(fields_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_q <= in_data;
    end

    always_ff @(posedge beat1_clk) begin
      beat1_q <= in_data;
    end

    always_ff @(posedge fields_clk) begin
      fields_q <= in_fields;
    end

    assign beat0[i] = beat0_q;
    assign beat1[i] = beat1_q;
    assign fields[i] = fields_q;
  end

  assign head_valid = (count_q != '0);
  assign head_data = head_beat ? beat1[read_q] : beat0[read_q];
  assign head_bytes = fields[read_q].bytes;
  assign head_flow = fields[read_q].flow;
  assign head_pkt_first = fields[read_q].pkt_first;
  assign head_pkt_last = fields[read_q].pkt_last;
  assign head_abort = fields[read_q].abort_marker;

endmodule
