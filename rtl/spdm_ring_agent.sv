// Register ring node, clk side.
// A request from the ring is taken into the reg_* registers and issued to the register
// block as one reg_req pulse. Its result is held in held_rdata and held_error one cycle
// before the acknowledge rises, and the acknowledge falls with the request or a ring reset.
module spdm_ring_agent (
  input  logic        clk,
  input  logic        core_rst_n,

  // handshake, peer signals already synchronized
  input  logic        req_seen,
  input  logic        ring_alive,
  output logic        core_ack,

  // held request from the ring side
  input  logic        held_write,
  input  logic [11:0] held_addr,
  input  logic [63:0] held_wdata,

  // held response, read by the ring side
  output logic [63:0] held_rdata,
  output logic        held_error,

  // register bus
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [63:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [63:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_ACCESS,
    AGENT_SETTLE,
    AGENT_ACKED
  } agent_state_t;

  agent_state_t state;
  logic         armed;
  logic         dropped;
  logic         take;

  // A request is taken only after the ring has been seen idle and out of reset, so a
  // request left up across our own reset is never taken twice.
  assign take = (state == AGENT_IDLE) && req_seen && ring_alive && armed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_alive) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  // transfer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= AGENT_IDLE;
      core_ack <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= take;
      case (state)
        AGENT_IDLE: begin
          if (take) begin
            state <= AGENT_ACCESS;
          end
        end
        AGENT_ACCESS: begin
          if (reg_ack) begin
            state <= AGENT_SETTLE;
          end
        end
        AGENT_SETTLE: begin
          if (dropped || !ring_alive) begin
            state <= AGENT_IDLE;
          end else begin
            state <= AGENT_ACKED;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_seen || !ring_alive) begin
            state <= AGENT_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // ring reset during the access
  always_ff @(posedge clk) begin
    if (take) begin
      dropped <= 1'b0;
    end else if (!ring_alive) begin
      dropped <= 1'b1;
    end
  end

  // held request, captured on the synchronized request
  always_ff @(posedge clk) begin
    if (take) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // held response
  always_ff @(posedge clk) begin
    if ((state == AGENT_ACCESS) && reg_ack) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
