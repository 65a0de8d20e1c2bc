// Register port: four-phase handshake on reg_clk, with the access done once in the core clock.
module phc_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER PORT PINS
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE ACCESS
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata
);

  // REGISTER CLOCK SIDE
  logic        request;                  // to the core
  logic        request_idle;             // request low at the previous edge
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack_synced;
  logic        request_start;

  // CORE CLOCK SIDE
  logic        request_synced;
  logic        pin_ack_synced;
  logic        busy;
  logic        read_capture;
  logic        core_ack;
  logic        access_start;
  logic [4:0]  settle_count;
  logic        settled;

  // REQUEST AND HELD FIELDS
  // reg_ack follows the core acknowledge, so a core reset takes it low, and it never rises once
  // reg_req is sampled low. Because reg_ack falls before the core acknowledge does, a new request
  // waits until that acknowledge is seen low.
  // After a core reset the core may serve an open request again just as the master drops it, and
  // that acknowledge can still be in the synchronizer when the core acknowledge is seen low. A new
  // request therefore also waits until the request has been low at two edges, by which time any
  // such acknowledge has come through and gone. A register-port reset holds the request low long
  // enough for the core to see it fall and drop its acknowledge.
  assign request_start = reg_req && !request;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      request_idle <= 1'b1;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req && (request || (request_idle && !core_ack_synced));
      request_idle <= !request;
      reg_ack <= reg_req && request && core_ack_synced;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  phc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (core_ack_synced)
  );

  // CORE ACCESS
  phc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // After a core reset an open request is served again, but only once reg_ack is seen low,
  // so that read data is never replaced while the pin shows the earlier acknowledge.
  phc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pin_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reg_ack),
    .sync_out (pin_ack_synced)
  );

  // SETTLING AFTER A CORE RESET
  // An acknowledge raised just before a core reset can reach reg_ack up to three reg_clk periods
  // later. The first access waits 31 core cycles (36 ns) so that pin_ack_synced has seen it.
  assign settled = settle_count == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign access_start = request_synced && settled && !busy && !pin_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      acc_valid <= 1'b0;
      read_capture <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      busy <= request_synced && (busy || access_start);
      acc_valid <= access_start;
      read_capture <= acc_valid;
      core_ack <= request_synced && (core_ack || read_capture);
    end
  end

  // The held fields are stable while the synchronized request is high.
  always_ff @(posedge clk) begin
    if (access_start) begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end
  end

  // Read data is not reset, so a core reset cannot clear it under a pending reg_ack.
  always_ff @(posedge clk) begin
    if (read_capture) begin
      reg_rdata <= acc_rdata;
    end
  end

endmodule
