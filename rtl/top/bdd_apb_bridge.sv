module bdd_apb_bridge (
  input  logic        clk,
  input  logic        bridge_rst_n,
  input  logic        core_run,

  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        access,
  output logic [9:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    HOLD
  } state_t;

  state_t state;
  logic   request_seen;

  bdd_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (bridge_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // the pclk side holds address and data stable from before the request rises
  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      access_addr  <= request_addr;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  assign access = (state == ISSUE) & core_run;

  // four-phase handshake
  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (core_run) begin
            state <= WAIT;
          end else begin
            // refuse while the core is held after reset
            state       <= HOLD;
            acknowledge <= 1'b1;
          end
        end
        WAIT: begin
          if (access_done) begin
            state       <= HOLD;
            acknowledge <= 1'b1;
          end
        end
        HOLD: begin
          if (!request_seen) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The response has no reset, because a core reset can clear the acknowledge while its old value
  // still crosses to the slave, which then completes the access and loads the response.
  always_ff @(posedge clk) begin
    if (bridge_rst_n && state == ISSUE && !core_run) begin
      response_rdata <= '0;
      response_error <= 1'b1;
    end else if (bridge_rst_n && state == WAIT && access_done) begin
      response_rdata <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
