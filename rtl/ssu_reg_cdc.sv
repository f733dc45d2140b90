// ============================================================================
// ssu_reg_cdc.sv : register port front end and clock crossing
// ============================================================================

module ssu_reg_cdc (
  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Main clock side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ABORT
  } port_state_t;

  // Crossing signals
  logic        request_line;
  logic        acknowledge_line;
  logic        main_alive;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_hold;

  // --------------------------------------------------------------------------
  // Register port clock domain
  // --------------------------------------------------------------------------

  port_state_t port_state;
  logic        acknowledge_sync;
  logic        main_alive_sync;
  logic        port_start;

  ssu_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge_line),
    .sync_out (acknowledge_sync)
  );

  ssu_sync u_alive_sync (
    .clk      (reg_clk),
    .async_in (main_alive),
    .sync_out (main_alive_sync)
  );

  // A new access waits for the main domain to be out of reset and for the
  // acknowledge of the previous one to fall
  assign port_start = (port_state == PORT_IDLE) & reg_req & !reg_ack & main_alive_sync & !acknowledge_sync;

  // Port handshake
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state   <= PORT_IDLE;
      request_line <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (port_start) begin
            request_line <= 1'b1;
            port_state   <= PORT_WAIT;
          end
        end
        // A reset of the main domain during the access drops the request.
        // The access is then acknowledged with zero once the domain is back.
        PORT_WAIT: begin
          if (!main_alive_sync) begin
            request_line <= 1'b0;
            port_state   <= PORT_ABORT;
          end else if (acknowledge_sync) begin
            request_line <= 1'b0;
            reg_ack      <= 1'b1;
            reg_rdata    <= read_hold;
            port_state   <= PORT_IDLE;
          end
        end
        PORT_ABORT: begin
          if (main_alive_sync && !acknowledge_sync) begin
            reg_ack    <= 1'b1;
            reg_rdata  <= '0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          request_line <= 1'b0;
          port_state   <= PORT_IDLE;
        end
      endcase
    end
  end

  // Held toward the main domain until the handshake ends
  always_ff @(posedge reg_clk) begin
    if (port_start) begin
      held_write <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Main clock domain
  // --------------------------------------------------------------------------

  logic request_sync;
  logic armed;
  logic access_start;

  ssu_sync u_request_sync (
    .clk      (clk),
    .async_in (request_line),
    .sync_out (request_sync)
  );

  // After a reset the request line is taken only once it has been seen low,
  // so an access interrupted by the reset is never performed late
  assign access_start = armed & request_sync & !acknowledge_line & !access_valid;

  // Request handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_alive       <= 1'b0;
      armed            <= 1'b0;
      access_valid     <= 1'b0;
      acknowledge_line <= 1'b0;
    end else begin
      main_alive   <= 1'b1;
      armed        <= armed | !request_sync;
      access_valid <= access_start;
      if (access_valid) begin
        acknowledge_line <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_line <= 1'b0;
      end
    end
  end

  // Access capture
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Read data held until the next access
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_hold <= access_rdata;
    end
  end

endmodule
