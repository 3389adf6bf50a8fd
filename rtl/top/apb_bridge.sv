module apb_bridge
  import olot_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,

  input  logic [15:2] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        init_done,

  output logic        request,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    RETURN,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [15:2] paddr_q;
  logic [15:0] pwdata_q;
  logic        acknowledge_sync;
  logic [1:0]  settled;
  logic        setup_missed;
  logic        start;
  logic        init_done_sync;
  logic        local_start;
  logic        local_return;
  logic [31:0] local_rdata;
  logic        access_write;
  logic [15:2] access_addr;
  logic [15:0] access_wdata;
  logic        acknowledge_rst_n;
  logic        raise;

  // The core reset clears the acknowledge synchronizer at once, so that no access completes on an acknowledge that
  // the reset has taken back. Its release is harmless, because the acknowledge is low until initialisation ends.
  assign acknowledge_rst_n = presetn && core_rst_n;

  sync_2ff u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(acknowledge_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  sync_2ff u_init_done_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (init_done),
    .q    (init_done_sync)
  );

  // port registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= psel;
      penable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q <= paddr;
    pwdata_q <= pwdata;
  end

  // the port registers hold their reset value for one cycle after presetn and the acknowledge synchronizer for two,
  // so neither is read as a sample of the bus or of the core until then
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  // an access whose setup phase fell inside the reset synchronizer's delay is taken up in its access phase
  assign start = psel_q && (!penable_q || setup_missed);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      setup_missed <= 1'b1;
    end else if ((settled[0] && !psel_q) || ((state == IDLE) && start)) begin
      setup_missed <= 1'b0;
    end
  end

  // ID and STATUS are answered here, so that they can be read while the core is in reset or initialising. A write
  // to them is ignored like any read-only register. The STATUS answer waits until the synchronizer has settled.
  assign local_start = (paddr_q[15:3] == 13'd0);
  assign local_return = (access_addr[15:3] == 13'd0);
  assign local_rdata = access_addr[2] ? {31'd0, init_done_sync} : BLOCK_ID;

  // request fields
  // They change only at the edge that raises the request and are left out of the reset, so they are steady
  // whenever the core can see the request. presetn lasts longer than the request takes to fall through the
  // core's synchronizer, so an abandoned request is low there before the next one rises.
  assign raise = ((state == IDLE) && start && !(local_start && settled[1]) && !acknowledge_sync && settled[1]) ||
                 ((state == RETURN) && settled[1] && !local_return && !acknowledge_sync);

  always_ff @(posedge pclk) begin
    if (raise) begin
      request_write <= (state == IDLE) ? pwrite_q : access_write;
      request_addr <= (state == IDLE) ? paddr_q : access_addr;
      request_wdata <= (state == IDLE) ? pwdata_q : access_wdata;
    end
  end

  // four-phase handshake: a new request waits until the last acknowledge has fallen
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 14'd0;
      access_wdata <= 16'd0;
      prdata <= 32'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            access_write <= pwrite_q;
            access_addr <= paddr_q;
            access_wdata <= pwdata_q;
            if (local_start && settled[1]) begin
              prdata <= paddr_q[2] ? {31'd0, init_done_sync} : BLOCK_ID;
              pready <= 1'b1;
              state <= DONE;
            end else if (acknowledge_sync || !settled[1]) begin
              state <= RETURN;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end
        RETURN: begin
          if (settled[1] && local_return) begin
            prdata <= local_rdata;
            pready <= 1'b1;
            state <= DONE;
          end else if (settled[1] && !acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            prdata <= response_rdata;
            pslverr <= response_error;
            pready <= 1'b1;
            state <= DONE;
          end
        end
        DONE: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
