module register_file
  import olot_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_done,

  input  logic              request,
  input  logic              request_write,
  input  logic [13:0]       request_addr,
  input  logic [15:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       response_rdata,
  output logic              response_error,

  input  logic              drop_oversize,
  input  logic              drop_malformed,
  input  logic [3:0][9:0]   credit_free,
  input  logic [3:0]        credit_overflow,

  output logic [3:0][9:0]   credit_limit,
  output logic [3:0][7:0]   turn_budget,
  output logic [31:0][11:0] class_quantum,
  output logic [31:0][15:0] shaper_rate,
  output logic [31:0][15:0] shaper_burst,
  output logic              limit_write,
  output logic [1:0]        limit_carrier,
  output logic [10:0]       limit_delta,

  output logic              flow_request,
  output logic              flow_write,
  output logic [9:0]        flow_select,
  output logic [7:0]        flow_write_quantum,
  input  logic              flow_done,
  input  logic [7:0]        flow_quantum,
  input  logic [13:0]       flow_deficit,

  output logic [3:0]        csr_valid,
  output logic              csr_write,
  output logic [3:0]        csr_addr,
  output logic [15:0]       csr_wdata,
  input  logic [3:0]        csr_rvalid,
  input  logic [3:0][15:0]  csr_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_FLOW,
    WAIT_SLICE,
    ACKNOWLEDGED
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        start;
  logic [15:0] address;
  logic        access_write;
  logic [13:0] access_addr;
  logic [15:0] access_wdata;
  logic [3:0]  csr_rvalid_q;
  logic [15:0] csr_rdata_q [4];

  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // The request fields come from the other clock. The bridge changes them only as it raises the request, so they
  // are steady while the synchronized request is high, and they are copied when the access starts.
  assign start = (state == IDLE) && request_sync && !acknowledge && init_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= 14'd0;
      access_wdata <= 16'd0;
    end else if (start) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

  assign address = {access_addr, 2'b00};

  // address decode
  logic       hit_oversize;
  logic       hit_malformed;
  logic       hit_limit;
  logic       hit_budget;
  logic       hit_free;
  logic       hit_overflow;
  logic       hit_quantum;
  logic       hit_rate;
  logic       hit_burst;
  logic       hit_select;
  logic       hit_flow_quantum;
  logic       hit_flow_deficit;
  logic       hit_slice;
  logic       hit_any;
  logic [1:0] carrier_index;
  logic [4:0] queue_index;
  logic [1:0] slice_index;
  logic [5:0] slice_register;

  assign carrier_index = address[3:2];
  assign queue_index = address[6:2];
  assign slice_index = address[9:8];
  assign slice_register = address[7:2];

  assign hit_oversize = (address == 16'h0008);
  assign hit_malformed = (address == 16'h000C);
  assign hit_limit = (address[15:4] == 12'h001);
  assign hit_budget = (address[15:4] == 12'h002);
  assign hit_free = (address[15:4] == 12'h003);
  assign hit_overflow = (address == 16'h0040);
  assign hit_quantum = (address[15:7] == 9'h002);
  assign hit_rate = (address[15:7] == 9'h003);
  assign hit_burst = (address[15:7] == 9'h004);
  assign hit_select = (address == 16'h0400);
  assign hit_flow_quantum = (address == 16'h0404);
  assign hit_flow_deficit = (address == 16'h0408);
  assign hit_slice = (address[15:10] == 6'b000100) && (slice_register <= 6'd5);
  assign hit_any = hit_oversize || hit_malformed || hit_limit || hit_budget || hit_free ||
                   hit_overflow || hit_quantum || hit_rate || hit_burst || hit_select || hit_flow_quantum ||
                   hit_flow_deficit || hit_slice;

  logic write_access;

  assign write_access = (state == DECODE) && access_write;

  // class registers, one clock gate each
  // the gates stay open during reset, so that the reset also reaches these
  // registers in a two-state simulation that starts with the reset already low
  for (genvar q = 0; q < 32; q++) begin : g_class
    logic [2:0]  gated_clk;
    logic [11:0] quantum;
    logic [15:0] rate;
    logic [15:0] burst;

    clock_gate u_quantum_gate (
      .clk      (clk),
      .enable   ((write_access && hit_quantum && (queue_index == 5'(q))) || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[0])
    );

    clock_gate u_rate_gate (
      .clk      (clk),
      .enable   ((write_access && hit_rate && (queue_index == 5'(q))) || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[1])
    );

    clock_gate u_burst_gate (
      .clk      (clk),
      .enable   ((write_access && hit_burst && (queue_index == 5'(q))) || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[2])
    );

    always_ff @(posedge gated_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        quantum <= 12'(CLASS_QUANTUM_RESET);
      end else begin
        quantum <= access_wdata[11:0];
      end
    end

    always_ff @(posedge gated_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        rate <= 16'd0;
      end else begin
        rate <= access_wdata[15:0];
      end
    end

    always_ff @(posedge gated_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        burst <= 16'(SHAPER_BURST_RESET);
      end else begin
        burst <= access_wdata[15:0];
      end
    end

    assign class_quantum[q] = quantum;
    assign shaper_rate[q] = rate;
    assign shaper_burst[q] = burst;
  end

  // carrier registers
  logic [9:0] limit_written;
  logic [7:0] budget_written;

  assign limit_written = access_wdata[9:0];
  assign budget_written = (access_wdata[7:0] < 8'(TURN_BUDGET_MIN)) ? 8'(TURN_BUDGET_MIN) : access_wdata[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_write <= 1'b0;
      limit_carrier <= 2'd0;
      limit_delta <= 11'd0;
      for (int c = 0; c < 4; c++) begin
        credit_limit[c] <= 10'(CREDIT_LIMIT_RESET);
        turn_budget[c] <= 8'(TURN_BUDGET_RESET);
      end
    end else begin
      limit_write <= 1'b0;
      if (write_access && hit_limit) begin
        credit_limit[carrier_index] <= limit_written;
        limit_write <= 1'b1;
        limit_carrier <= carrier_index;
        limit_delta <= {1'b0, limit_written} - {1'b0, credit_limit[carrier_index]};
      end
      if (write_access && hit_budget) begin
        turn_budget[carrier_index] <= budget_written;
      end
    end
  end

  // counters
  logic [15:0] oversize_count;
  logic [15:0] malformed_count;
  logic [15:0] overflow_count;
  logic [2:0]  overflow_pulses;

  always_comb begin
    overflow_pulses = 3'd0;
    for (int c = 0; c < 4; c++) begin
      overflow_pulses = overflow_pulses + {2'd0, credit_overflow[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oversize_count <= 16'd0;
      malformed_count <= 16'd0;
      overflow_count <= 16'd0;
    end else begin
      if (drop_oversize) begin
        oversize_count <= oversize_count + 16'd1;
      end
      if (drop_malformed) begin
        malformed_count <= malformed_count + 16'd1;
      end
      overflow_count <= overflow_count + {13'd0, overflow_pulses};
    end
  end

  // read data of the local registers
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = 32'd0;
    if (hit_oversize) begin
      local_rdata = {16'd0, oversize_count};
    end
    if (hit_malformed) begin
      local_rdata = {16'd0, malformed_count};
    end
    if (hit_limit) begin
      local_rdata = {22'd0, credit_limit[carrier_index]};
    end
    if (hit_budget) begin
      local_rdata = {24'd0, turn_budget[carrier_index]};
    end
    if (hit_free) begin
      local_rdata = {22'd0, credit_free[carrier_index]};
    end
    if (hit_overflow) begin
      local_rdata = {16'd0, overflow_count};
    end
    if (hit_quantum) begin
      local_rdata = {20'd0, class_quantum[queue_index]};
    end
    if (hit_rate) begin
      local_rdata = {16'd0, shaper_rate[queue_index]};
    end
    if (hit_burst) begin
      local_rdata = {16'd0, shaper_burst[queue_index]};
    end
    if (hit_select) begin
      local_rdata = {22'd0, flow_select};
    end
  end

  // access sequencing
  logic flow_access;
  logic read_deficit;
  logic abandoned;

  assign flow_access = hit_flow_quantum || (hit_flow_deficit && !access_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      flow_request <= 1'b0;
      flow_write <= 1'b0;
      flow_select <= 10'd0;
      flow_write_quantum <= 8'd0;
      read_deficit <= 1'b0;
      abandoned <= 1'b0;
      csr_valid <= 4'd0;
      csr_write <= 1'b0;
      csr_addr <= 4'd0;
      csr_wdata <= 16'd0;
      csr_rvalid_q <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        csr_rdata_q[s] <= 16'd0;
      end
    end else begin
      flow_request <= 1'b0;
      csr_valid <= 4'd0;
      csr_rvalid_q <= csr_rvalid;
      for (int s = 0; s < 4; s++) begin
        csr_rdata_q[s] <= csr_rdata[s];
      end

      // a request that falls before its answer was abandoned by an APB reset, so it gets no acknowledge
      if ((state == WAIT_FLOW) || (state == WAIT_SLICE)) begin
        if (!request_sync) begin
          abandoned <= 1'b1;
        end
      end else begin
        abandoned <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (hit_select && access_write) begin
            flow_select <= access_wdata[9:0];
          end
          if (flow_access) begin
            flow_request <= 1'b1;
            flow_write <= access_write;
            flow_write_quantum <= access_wdata[7:0];
            read_deficit <= hit_flow_deficit;
            state <= WAIT_FLOW;
          end else if (hit_slice) begin
            csr_valid[slice_index] <= 1'b1;
            csr_write <= access_write;
            csr_addr <= slice_register[3:0];
            csr_wdata <= access_wdata[15:0];
            state <= WAIT_SLICE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGED;
          end
        end
        WAIT_FLOW: begin
          if (flow_done) begin
            if (abandoned || !request_sync) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGED;
            end
          end
        end
        WAIT_SLICE: begin
          if (csr_rvalid_q[slice_index]) begin
            if (abandoned || !request_sync) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGED;
            end
          end
        end
        ACKNOWLEDGED: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The response is left out of the core reset, so that a reset cannot change it while the bridge samples it. The
  // bridge takes it only while the synchronized acknowledge is high, and the core reset clears that synchronizer.
  always_ff @(posedge clk) begin
    if (state == DECODE && !flow_access && !hit_slice) begin
      response_rdata <= access_write ? 32'd0 : local_rdata;
      response_error <= !hit_any;
    end
    if (state == WAIT_FLOW && flow_done) begin
      response_error <= 1'b0;
      if (flow_write) begin
        response_rdata <= 32'd0;
      end else if (read_deficit) begin
        response_rdata <= {18'd0, flow_deficit};
      end else begin
        response_rdata <= {24'd0, flow_quantum};
      end
    end
    if (state == WAIT_SLICE && csr_rvalid_q[slice_index]) begin
      response_error <= 1'b0;
      response_rdata <= csr_write ? 32'd0 : {16'd0, csr_rdata_q[slice_index]};
    end
  end

endmodule
