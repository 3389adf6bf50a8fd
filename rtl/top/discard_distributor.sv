module discard_distributor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_done,

  input  logic       dis_valid,
  input  logic [9:0] dis_flow,
  input  logic [8:0] dis_count,
  output logic       dis_ready,

  output logic [3:0] del_valid,
  output logic [7:0] del_flow,
  output logic [8:0] del_count,
  input  logic [3:0] del_ready
);

  logic       held;
  logic [9:0] held_flow;
  logic [8:0] held_count;
  logic       accept;
  logic [3:0] del_ready_q;
  logic [2:0] blind [4];
  logic [1:0] target;
  logic       send;

  assign accept = dis_valid && dis_ready;
  assign target = held_flow[9:8];

  // the slice's ready is stale until the request has gone round both boundary registers
  assign send = held && del_ready_q[target] && (blind[target] == 3'd0);

  always_ff @(posedge clk) begin
    if (accept) begin
      held_flow <= dis_flow;
      held_count <= dis_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      dis_ready <= 1'b0;
      del_ready_q <= 4'd0;
      del_valid <= 4'd0;
      del_flow <= 8'd0;
      del_count <= 9'd0;
      for (int s = 0; s < 4; s++) begin
        blind[s] <= 3'd0;
      end
    end else begin
      del_ready_q <= del_ready;
      del_valid <= 4'd0;

      if (accept) begin
        held <= 1'b1;
        dis_ready <= 1'b0;
      end else if (send) begin
        held <= 1'b0;
        dis_ready <= 1'b1;
      end else begin
        dis_ready <= init_done && !held;
      end

      if (send) begin
        del_valid[target] <= 1'b1;
        del_flow <= held_flow[7:0];
        if (held_count == 9'd0) begin
          del_count <= 9'd1;
        end else if (held_count > 9'd256) begin
          del_count <= 9'd256;
        end else begin
          del_count <= held_count;
        end
      end

      for (int s = 0; s < 4; s++) begin
        if (send && (target == 2'(s))) begin
          blind[s] <= 3'd4;
        end else if (blind[s] != 3'd0) begin
          blind[s] <= blind[s] - 3'd1;
        end
      end
    end
  end

endmodule
