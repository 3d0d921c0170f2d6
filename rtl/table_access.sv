// Data-path end of the register port's table and status accesses.
module table_access (
  input  logic        clk,                 // sclk root
  input  logic        rst,                 // s_rst
  input  logic        cfg_reset,           // c_rst, register domain
  input  logic        run_busy,
  input  logic        hclk_next,
  input  logic        request_toggle,      // register domain
  input  logic        request_status,      // held while the request is open
  input  logic        request_jitter,
  input  logic [2:0]  request_table,
  input  logic [7:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        ack_toggle,
  output logic [31:0] response_data,
  output logic        response_refused,
  input  logic [15:0] status_records,
  input  logic [15:0] status_slips,
  output logic        table_mode,
  output logic [7:0]  table_select,
  output logic        table_enable,
  output logic        table_write,
  output logic [5:0]  table_address,
  output logic [27:0] table_wdata,
  input  logic [27:0] table_rdata,
  output logic        jitter_table_enable,
  output logic        jitter_table_write,
  output logic [7:0]  jitter_table_address,
  output logic [31:0] jitter_table_wdata,
  input  logic [31:0] jitter_table_rdata
);

  // The coefficient word is on table_rdata from the third edge after the strobe
  localparam int COEFFICIENT_WAIT = 3;

  typedef enum logic [1:0] {
    IDLE,
    COEFFICIENT,
    JITTER_WAIT,
    JITTER_READ
  } access_state_t;

  // HANDSHAKE

  logic cfg_reset_sync;
  logic clear;
  logic request_sync;
  logic request_seen;
  logic request_new;

  level_synchronizer #(.WIDTH(1)) u_cfg_reset_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cfg_reset),
    .sync_out (cfg_reset_sync)
  );

  // Either reset clears this end, and the register end clears itself on the same events
  assign clear = rst || cfg_reset_sync;

  level_synchronizer #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst      (clear),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  access_state_t state;
  logic [1:0]    wait_count;
  logic          access_write;
  logic [7:0]    access_word;
  logic [31:0]   access_wdata;
  logic          finish;
  logic [31:0]   finish_data;
  logic          finish_refused;
  logic          start_table;

  assign request_new = state == IDLE && request_sync != request_seen;
  assign start_table = request_new && !run_busy && !request_status;

  always_ff @(posedge clk) begin
    if (clear) begin
      request_seen <= 1'b0;
    end else if (request_new) begin
      request_seen <= request_sync;
    end
  end

  // ACCESS SEQUENCE

  always_comb begin
    finish = 1'b0;
    finish_data = 32'd0;
    finish_refused = 1'b0;
    if (request_new && run_busy) begin
      finish = 1'b1;
      finish_refused = 1'b1;
    end else if (request_new && request_status) begin
      finish = 1'b1;
      finish_data = {status_slips, status_records};
    end else if (state == COEFFICIENT && wait_count == 2'(COEFFICIENT_WAIT)) begin
      finish = 1'b1;
      finish_data = access_write ? 32'd0 : {4'd0, table_rdata};
    end else if (state == JITTER_READ) begin
      finish = 1'b1;
      finish_data = access_write ? 32'd0 : jitter_table_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start_table && request_jitter) begin
            state <= JITTER_WAIT;
          end else if (start_table) begin
            state <= COEFFICIENT;
          end
        COEFFICIENT:
          if (finish) begin
            state <= IDLE;
          end
        JITTER_WAIT:
          if (hclk_next) begin
            state <= JITTER_READ;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (clear || state != COEFFICIENT) begin
      wait_count <= 2'd0;
    end else begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // TABLE BUSES

  always_ff @(posedge clk) begin
    if (clear) begin
      table_mode <= 1'b0;
    end else if (start_table) begin
      table_mode <= 1'b1;
    end else if (finish) begin
      table_mode <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      table_enable <= 1'b0;
    end else begin
      table_enable <= start_table && !request_jitter;
    end
  end

  // The jitter SRAM is clocked by hclk, so its inputs are held until an hclk edge has
  // passed (hclk_next marks it) and the enable drops right after that edge
  always_ff @(posedge clk) begin
    if (clear) begin
      jitter_table_enable <= 1'b0;
    end else if (start_table && request_jitter) begin
      jitter_table_enable <= 1'b1;
    end else if (state == JITTER_WAIT && hclk_next) begin
      jitter_table_enable <= 1'b0;
    end
  end

  // Loaded on every new request, refused ones included, to keep the wide enable short
  always_ff @(posedge clk) begin
    if (request_new) begin
      table_select <= 8'd1 << request_table;
      access_write <= request_write;
      access_word <= request_word;
      access_wdata <= request_wdata;
    end
  end

  assign table_write = access_write;
  assign table_address = access_word[5:0];
  assign table_wdata = access_wdata[27:0];
  assign jitter_table_write = access_write;
  assign jitter_table_address = access_word;
  assign jitter_table_wdata = access_wdata;

  // RESPONSE

  // The cleared response reads as a refusal, so an access that a data-path reset cut
  // short completes as refused
  always_ff @(posedge clk) begin
    if (clear) begin
      ack_toggle <= 1'b0;
      response_data <= 32'd0;
      response_refused <= 1'b1;
    end else if (finish) begin
      ack_toggle <= request_new ? request_sync : request_seen;
      response_data <= finish_data;
      response_refused <= finish_refused;
    end
  end

endmodule
