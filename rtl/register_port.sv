// Register port on cfg_clk with the commit and raster error crossings to pix_clk.
// A four-phase csr handshake reaches ID, CONTROL, COMMIT and STATUS here and the
// working banks over a broadcast bus. The commit request and its acknowledge are
// levels through two-flop synchronizers, and a raster error is a request level
// held until its synchronized acknowledge returns. The pix side's receivers of
// cfg-side levels hold the cfg domain's state, so a pix reset keeps them and
// cfg_rst_n, brought into pix_clk by its own synchronizer, clears them.
module register_port #(
  parameter logic [31:0] BLOCK_ID = 32'h4D50_5348
) (
  input  logic        cfg_clk,
  input  logic        cfg_reset,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        cfg_clear,
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [31:0] cfg_write_data,
  input  logic [31:0] cfg_read_data,

  input  logic        pix_clk,
  input  logic        pix_reset,
  input  logic        cfg_reset_pix,
  input  logic        frame_start,
  input  logic        raster_error,
  output logic        shadow_load,
  output logic        enable
);

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] COMMIT_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;

  // working clear, from the third cycle of the reset until its end
  logic [1:0] reset_delay;

  always_ff @(posedge cfg_clk) begin
    reset_delay <= {reset_delay[0], cfg_reset};
  end

  assign cfg_clear = cfg_reset & reset_delay[1];

  // handshake
  logic acknowledge;
  logic access;
  logic write;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= csr_req;
    end
  end

  // The acknowledge is masked in the first cycle of a reset as well.
  assign csr_ack = acknowledge & ~cfg_reset;
  assign access = csr_req & ~acknowledge & ~cfg_reset;
  assign write = access & csr_we;

  // decode
  logic shadowed;
  logic commit_pending;
  logic write_while_pending;

  always_comb begin
    shadowed = 1'b0;
    if (csr_addr == CONTROL_ADDRESS) begin
      shadowed = 1'b1;
    end
    if (csr_addr >= 8'h04 && csr_addr <= 8'h08) begin
      shadowed = 1'b1;
    end
    if (csr_addr >= 8'h10 && csr_addr <= 8'h13) begin
      shadowed = 1'b1;
    end
    for (int curve = 0; curve < 4; curve++) begin
      if (csr_addr >= 8'('h40 + 'h28 * curve) && csr_addr <= 8'('h60 + 'h28 * curve)) begin
        shadowed = 1'b1;
      end
    end
  end

  assign cfg_write = write & shadowed & ~commit_pending;
  assign cfg_address = csr_addr;
  assign cfg_write_data = csr_wdata;
  assign write_while_pending = write & shadowed & commit_pending;

  // CONTROL
  logic control_working;

  always_ff @(posedge cfg_clk) begin
    if (cfg_clear) begin
      control_working <= 1'b0;
    end else if (cfg_write && csr_addr == CONTROL_ADDRESS) begin
      control_working <= csr_wdata[0];
    end
  end

  // commit request, cfg side
  // After a cfg reset an acknowledge seen high belongs to an older commit, so it is marked stale and
  // ignored until it reads low. A COMMIT written meanwhile waits as an order, because the pix side
  // never loads a request raised against its old acknowledge.
  logic commit_write;
  logic commit_request;
  logic commit_order;
  logic commit_stale;
  logic commit_acknowledge_cfg;

  assign commit_write = write & (csr_addr == COMMIT_ADDRESS) & csr_wdata[0];

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      commit_request <= 1'b0;
      commit_order <= 1'b0;
      commit_stale <= 1'b1;
    end else begin
      commit_stale <= reset_delay[1] | (commit_stale & commit_acknowledge_cfg);
      commit_order <= commit_stale & (commit_order | commit_write);
      if (commit_acknowledge_cfg & ~commit_stale) begin
        commit_request <= 1'b0;
      end else if ((commit_write | commit_order) & ~commit_stale) begin
        commit_request <= 1'b1;
      end
    end
  end

  assign commit_pending = commit_request | commit_order | (commit_acknowledge_cfg & ~commit_stale);

  // commit, pix side
  logic commit_request_pix;
  logic commit_acknowledge;

  sync_2ff u_commit_request_sync (
    .clk   (pix_clk),
    .reset (cfg_reset_pix),
    .d     (commit_request),
    .q     (commit_request_pix)
  );

  assign shadow_load = frame_start & commit_request_pix & ~commit_acknowledge & ~pix_reset;

  always_ff @(posedge pix_clk) begin
    if (pix_reset) begin
      commit_acknowledge <= 1'b0;
    end else if (!commit_request_pix) begin
      commit_acknowledge <= 1'b0;
    end else if (shadow_load) begin
      commit_acknowledge <= 1'b1;
    end
  end

  sync_2ff u_commit_acknowledge_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_cfg)
  );

  // CONTROL shadow, pass-through after a pix reset
  logic control_shadow;

  always_ff @(posedge pix_clk) begin
    if (pix_reset) begin
      control_shadow <= 1'b0;
    end else if (shadow_load) begin
      control_shadow <= control_working;
    end
  end

  assign enable = control_shadow;

  // raster error, pix side
  logic error_request;
  logic error_waiting;
  logic error_acknowledge_pix;
  logic error_send;

  assign error_send = ~error_request & ~error_acknowledge_pix & (raster_error | error_waiting);

  always_ff @(posedge pix_clk) begin
    if (pix_reset) begin
      error_request <= 1'b0;
      error_waiting <= 1'b0;
    end else begin
      if (error_send) begin
        error_request <= 1'b1;
      end else if (error_acknowledge_pix) begin
        error_request <= 1'b0;
      end
      error_waiting <= (error_waiting | raster_error) & ~error_send;
    end
  end

  // raster error, cfg side
  logic error_request_cfg;
  logic error_acknowledge;
  logic error_stale;
  logic raster_error_event;

  sync_2ff u_error_request_sync (
    .clk   (cfg_clk),
    .reset (cfg_reset),
    .d     (error_request),
    .q     (error_request_cfg)
  );

  // A request seen high after a cfg reset belongs to the time before it, so it
  // is acknowledged without setting the flag. The stale mark holds until the
  // synchronizer has refilled and shows the request low.
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      error_acknowledge <= 1'b0;
      error_stale <= 1'b1;
    end else begin
      error_acknowledge <= error_request_cfg;
      error_stale <= reset_delay[1] | (error_stale & error_request_cfg);
    end
  end

  assign raster_error_event = error_request_cfg & ~error_acknowledge & ~error_stale;

  sync_2ff u_error_acknowledge_sync (
    .clk   (pix_clk),
    .reset (cfg_reset_pix),
    .d     (error_acknowledge),
    .q     (error_acknowledge_pix)
  );

  // STATUS, sticky, cleared by writing 1, an event in the same cycle wins
  logic status_clear;
  logic pending_flag;
  logic raster_flag;

  assign status_clear = write & (csr_addr == STATUS_ADDRESS);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      pending_flag <= 1'b0;
      raster_flag <= 1'b0;
    end else begin
      pending_flag <= (pending_flag & ~(status_clear & csr_wdata[0])) | write_while_pending;
      raster_flag <= (raster_flag & ~(status_clear & csr_wdata[1])) | raster_error_event;
    end
  end

  // read data
  always_ff @(posedge cfg_clk) begin
    if (access) begin
      case (csr_addr)
        ID_ADDRESS:      csr_rdata <= BLOCK_ID;
        CONTROL_ADDRESS: csr_rdata <= {31'h0, control_working};
        COMMIT_ADDRESS:  csr_rdata <= {31'h0, commit_pending};
        STATUS_ADDRESS:  csr_rdata <= {30'h0, raster_flag, pending_flag};
        default:         csr_rdata <= cfg_read_data;
      endcase
    end
  end

endmodule
