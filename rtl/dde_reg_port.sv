// Register port hand-shake on reg_clk and its crossings into the core clock.
module dde_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,      // reg_clk side, low while either reset pin is low
  input  logic        clk,
  input  logic        rst_n,          // core

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_word,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic request_level;   // to the core, held until its acknowledge is seen
  logic ack_level;       // to the reg_clk side, held until the request falls

  // REG_CLK SIDE
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_GUARD,
    HOST_ACK,
    HOST_RELEASE
  } host_state_t;

  host_state_t host_state;
  logic        hold_write;
  logic [13:0] hold_word;
  logic [31:0] hold_wdata;
  logic        ack_seen;
  logic        guard_count;

  dde_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_level),
    .sync_out (ack_seen)
  );

  // The read data is taken as soon as the acknowledge is seen, but reg_ack rises two
  // cycles later. A core reset that cleared the data before it was taken reaches this
  // side's reset within those two cycles, so a cut transfer is never acknowledged.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_state    <= HOST_IDLE;
      request_level <= 1'b0;
      hold_write    <= 1'b0;
      hold_word     <= '0;
      hold_wdata    <= '0;
      guard_count   <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (reg_req) begin
            hold_write    <= reg_write;
            hold_word     <= reg_addr[15:2];
            hold_wdata    <= reg_wdata;
            request_level <= 1'b1;
            host_state    <= HOST_REQUEST;
          end
        end

        HOST_REQUEST: begin
          if (ack_seen) begin
            reg_rdata   <= access_rdata;
            guard_count <= 1'b0;
            host_state  <= HOST_GUARD;
          end
        end

        // A host that has dropped its request gets no acknowledge.
        HOST_GUARD: begin
          guard_count <= 1'b1;
          if (!reg_req) begin
            request_level <= 1'b0;
            host_state    <= HOST_RELEASE;
          end else if (guard_count) begin
            reg_ack    <= 1'b1;
            host_state <= HOST_ACK;
          end
        end

        HOST_ACK: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            host_state    <= HOST_RELEASE;
          end
        end

        HOST_RELEASE: begin
          if (!ack_seen) begin
            reg_ack    <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // CLK SIDE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;

  dde_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // The hold registers have been stable since the request rose, two or more core
  // cycles before request_seen. A reg_clk reset can clear them one reg_clk period
  // after the request rose at the earliest, well after they are taken here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state   <= CORE_IDLE;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_word  <= '0;
      access_wdata <= '0;
      ack_level    <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            access_write <= hold_write;
            access_word  <= hold_word;
            access_wdata <= hold_wdata;
            access_valid <= 1'b1;
            core_state   <= CORE_ACCESS;
          end
        end

        CORE_ACCESS: begin
          ack_level  <= 1'b1;
          core_state <= CORE_ACK;
        end

        CORE_ACK: begin
          if (!request_seen) begin
            ack_level  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
