// Register port, register map and the handshake to the data path.
module register_block (
  input  logic        clk,                 // register clock root
  input  logic        rst,                 // c_rst
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        run_busy,            // sclk
  input  logic        dp_ready,            // sclk
  output logic        run,
  output logic [19:0] ui_period,
  output logic [21:0] phase_start,
  output logic [11:0] loop_kp,
  output logic [7:0]  loop_ki,
  output logic [15:0] int_start,
  output logic [4:0]  loop_delay,
  output logic [8:0]  record_delay,
  output logic [7:0]  jitter_step,
  output logic        jitter_enable,
  output logic        request_toggle,
  output logic        request_status,
  output logic        request_jitter,
  output logic [2:0]  request_table,
  output logic [7:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,          // sclk
  input  logic [31:0] response_data,       // sclk, held while ack_toggle is settled
  input  logic        response_refused
);

  localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_UI_PERIOD = 16'h0008;
  localparam logic [15:0] ADDRESS_PHASE_START = 16'h000c;
  localparam logic [15:0] ADDRESS_LOOP_GAIN = 16'h0010;
  localparam logic [15:0] ADDRESS_INT_START = 16'h0014;
  localparam logic [15:0] ADDRESS_LOOP_DELAY = 16'h0018;
  localparam logic [15:0] ADDRESS_RECORD_DELAY = 16'h001c;
  localparam logic [15:0] ADDRESS_JITTER = 16'h0020;
  localparam logic [15:0] ADDRESS_DP_STATUS = 16'h0024;

  localparam logic [4:0] LOOP_DELAY_MAX = 5'd16;
  localparam logic [8:0] RECORD_DELAY_MAX = 9'd256;

  typedef enum logic [1:0] {
    IDLE,
    REMOTE,
    RELEASE
  } port_state_t;

  // STATUS SYNCHRONIZERS

  logic running;
  logic dp_reset;
  logic dp_ready_sync;
  logic ack_sync;

  level_synchronizer #(.WIDTH(2)) u_status_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in ({run_busy, dp_ready}),
    .sync_out ({running, dp_ready_sync})
  );

  // DP_RESET resets to 1, so the synchronizer carries its inverse
  assign dp_reset = !dp_ready_sync;

  level_synchronizer #(.WIDTH(1)) u_ack_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // DECODE

  logic aligned;
  logic select_ctrl;
  logic select_status;
  logic select_config;
  logic select_dp_status;
  logic select_coefficient;
  logic select_jitter;
  logic locked;
  logic remote;
  logic refused;
  logic address_error;

  assign aligned = cfg_addr[1:0] == 2'd0;
  assign select_ctrl = cfg_addr == ADDRESS_CTRL;
  assign select_status = cfg_addr == ADDRESS_STATUS;
  assign select_config = cfg_addr == ADDRESS_UI_PERIOD
                      || cfg_addr == ADDRESS_PHASE_START
                      || cfg_addr == ADDRESS_LOOP_GAIN
                      || cfg_addr == ADDRESS_INT_START
                      || cfg_addr == ADDRESS_LOOP_DELAY
                      || cfg_addr == ADDRESS_RECORD_DELAY
                      || cfg_addr == ADDRESS_JITTER;
  assign select_dp_status = cfg_addr == ADDRESS_DP_STATUS;
  assign select_coefficient = cfg_addr[15:11] == 5'b00010 && aligned;
  assign select_jitter = cfg_addr[15:10] == 6'b001000 && aligned;

  assign locked = run || running;
  assign remote = select_coefficient || select_jitter || (select_dp_status && !cfg_we);
  assign refused = (remote && (locked || dp_reset)) || (select_config && cfg_we && locked);
  assign address_error = !(select_ctrl || select_status || select_config || select_dp_status
                        || select_coefficient || select_jitter);

  // PORT SEQUENCE

  port_state_t state;
  logic        refused_flag;
  logic        address_error_flag;
  logic        accept;
  logic        local_write;
  logic        remote_done;
  logic [31:0] read_value;

  assign accept = state == IDLE && cfg_req;
  assign local_write = accept && cfg_we && !refused && !address_error;
  assign remote_done = state == REMOTE && ack_sync == request_toggle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (accept && remote && !refused) begin
            state <= REMOTE;
          end else if (accept) begin
            state <= RELEASE;
          end
        REMOTE:
          if (dp_reset || remote_done) begin
            state <= RELEASE;
          end
        RELEASE:
          if (!cfg_req) begin
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_ctrl) begin
      read_value[0] = run;
    end
    if (select_status) begin
      read_value[3:0] = {address_error_flag, refused_flag, dp_reset, running};
    end
    if (cfg_addr == ADDRESS_UI_PERIOD) begin
      read_value[19:0] = ui_period;
    end
    if (cfg_addr == ADDRESS_PHASE_START) begin
      read_value[21:0] = phase_start;
    end
    if (cfg_addr == ADDRESS_LOOP_GAIN) begin
      read_value[11:0] = loop_kp;
      read_value[23:16] = loop_ki;
    end
    if (cfg_addr == ADDRESS_INT_START) begin
      read_value[15:0] = int_start;
    end
    if (cfg_addr == ADDRESS_LOOP_DELAY) begin
      read_value[4:0] = loop_delay;
    end
    if (cfg_addr == ADDRESS_RECORD_DELAY) begin
      read_value[8:0] = record_delay;
    end
    if (cfg_addr == ADDRESS_JITTER) begin
      read_value[8:0] = {jitter_enable, jitter_step};
    end
  end

  // ACKNOWLEDGE

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (accept && !(remote && !refused)) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= cfg_we || refused ? 32'd0 : read_value;
    end else if (state == REMOTE && dp_reset) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= 32'd0;
    end else if (remote_done) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= response_refused ? 32'd0 : response_data;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

  // STICKY FLAGS

  logic clear_refused;
  logic clear_address_error;

  assign clear_refused = local_write && select_status && cfg_wdata[2];
  assign clear_address_error = local_write && select_status && cfg_wdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_flag <= 1'b0;
    end else if (accept && refused) begin
      refused_flag <= 1'b1;
    end else if (state == REMOTE && (dp_reset || (remote_done && response_refused))) begin
      refused_flag <= 1'b1;
    end else if (clear_refused) begin
      refused_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      address_error_flag <= 1'b0;
    end else if (accept && address_error) begin
      address_error_flag <= 1'b1;
    end else if (clear_address_error) begin
      address_error_flag <= 1'b0;
    end
  end

  // REGISTERS

  logic [4:0] loop_delay_wdata;
  logic [8:0] record_delay_wdata;

  assign loop_delay_wdata = cfg_wdata[4:0] > LOOP_DELAY_MAX ? LOOP_DELAY_MAX : cfg_wdata[4:0];
  assign record_delay_wdata = cfg_wdata[8:0] > RECORD_DELAY_MAX ? RECORD_DELAY_MAX : cfg_wdata[8:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      ui_period <= 20'h40000;
      phase_start <= 22'd0;
      loop_kp <= 12'h200;
      loop_ki <= 8'h02;
      int_start <= 16'd0;
      loop_delay <= 5'd0;
      record_delay <= 9'd0;
      jitter_step <= 8'd0;
      jitter_enable <= 1'b0;
    end else if (local_write) begin
      case (cfg_addr)
        ADDRESS_CTRL:         run <= cfg_wdata[0];
        ADDRESS_UI_PERIOD:    ui_period <= cfg_wdata[19:0];
        ADDRESS_PHASE_START:  phase_start <= cfg_wdata[21:0];
        ADDRESS_LOOP_GAIN:    begin
                                loop_kp <= cfg_wdata[11:0];
                                loop_ki <= cfg_wdata[23:16];
                              end
        ADDRESS_INT_START:    int_start <= cfg_wdata[15:0];
        ADDRESS_LOOP_DELAY:   loop_delay <= loop_delay_wdata;
        ADDRESS_RECORD_DELAY: record_delay <= record_delay_wdata;
        ADDRESS_JITTER:       begin
                                jitter_step <= cfg_wdata[7:0];
                                jitter_enable <= cfg_wdata[8];
                              end
        default:              ;
      endcase
    end
  end

  // DATA-PATH REQUEST

  // A data-path reset clears the data-path end, so this end returns to 0 with it
  always_ff @(posedge clk) begin
    if (rst || dp_reset) begin
      request_toggle <= 1'b0;
    end else if (accept && remote && !refused) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && remote && !refused) begin
      request_status <= select_dp_status;
      request_jitter <= select_jitter;
      request_table <= cfg_addr[10:8];
      request_word <= cfg_addr[9:2];
      request_write <= cfg_we;
      request_wdata <= cfg_wdata;
    end
  end

endmodule
