module qm_registers
  import olot_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [3:0]  addr,
  input  logic [8:0]  wdata,
  output logic        done,
  output logic [15:0] rdata,

  input  logic [8:0]  free_count,
  input  logic        enq_packet,
  input  logic        drop_flow,
  input  logic        drop_space,
  input  logic        deq_packet,
  input  logic        deleted,
  input  logic [8:0]  deleted_count,
  output logic [8:0]  flow_limit
);

  logic [8:0]  flow_limit_q;
  logic [15:0] enq_packets_q;
  logic [15:0] drop_packets_q;
  logic [15:0] deq_packets_q;
  logic [15:0] del_segments_q;
  logic [15:0] read_value;
  logic        enq_packet_q;
  logic        drop_flow_q;
  logic        drop_space_q;
  logic        deq_packet_q;
  logic        deleted_q;
  logic [8:0]  deleted_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_packet_q <= 1'b0;
      drop_flow_q <= 1'b0;
      drop_space_q <= 1'b0;
      deq_packet_q <= 1'b0;
      deleted_q <= 1'b0;
      flow_limit_q <= 9'(FLOW_LIMIT_RESET);
      enq_packets_q <= '0;
      drop_packets_q <= '0;
      deq_packets_q <= '0;
      del_segments_q <= '0;
    end else begin
      enq_packet_q <= enq_packet;
      drop_flow_q <= drop_flow;
      drop_space_q <= drop_space;
      deq_packet_q <= deq_packet;
      deleted_q <= deleted;
      if (access && write && addr == 4'd0) begin
        flow_limit_q <= wdata;
      end
      if (enq_packet_q) begin
        enq_packets_q <= enq_packets_q + 16'd1;
      end
      drop_packets_q <= drop_packets_q + {15'd0, drop_flow_q} + {15'd0, drop_space_q};
      if (deq_packet_q) begin
        deq_packets_q <= deq_packets_q + 16'd1;
      end
      if (deleted_q) begin
        del_segments_q <= del_segments_q + {7'd0, deleted_count_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    deleted_count_q <= deleted_count;
  end

  always_comb begin
    case (addr)
      4'd0: read_value = {7'd0, flow_limit_q};
      4'd1: read_value = {7'd0, free_count};
      4'd2: read_value = enq_packets_q;
      4'd3: read_value = drop_packets_q;
      4'd4: read_value = deq_packets_q;
      4'd5: read_value = del_segments_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      rdata <= '0;
    end else begin
      done <= access;
      if (access) begin
        rdata <= write ? 16'd0 : read_value;
      end
    end
  end

  assign flow_limit = flow_limit_q;

endmodule
