// Core-side registers, client table access, event counters and the post-reset sweep.
module pce_regs #(
  parameter int RATE_WIDTH = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Crossing from the APB side
  input  logic         xfer_req,
  input  logic         xfer_write,
  input  logic [11:2]  xfer_addr,
  input  logic [31:0]  xfer_wdata,

  // Crossing to the APB side
  output logic         xfer_ack,
  output logic         xfer_err,
  output logic [31:0]  xfer_rdata,
  output logic         core_ready,

  // u_cfg port B
  output logic         cfg_b_men,
  output logic         cfg_b_wen,
  output logic [9:0]   cfg_b_addr,
  output logic [31:0]  cfg_b_wdata,
  output logic [31:0]  cfg_b_mask,
  input  logic [31:0]  cfg_b_rdata,

  // Restart request clear from S3
  input  logic         clear_valid,
  input  logic [9:0]   clear_client,

  // Sweep
  output logic         sweep_active,
  output logic [9:0]   sweep_addr,

  // Gain profiles
  output logic [255:0] prof_gain,
  output logic [159:0] prof_limit,

  // Pipeline events
  input  logic [7:0]   events
);

  localparam logic [7:0]  REVISION = 8'd1;  // metal revision, ID bits [15:8]
  localparam logic [31:0] ID_VALUE = 32'h5043_0000 + {16'd0, REVISION, 8'd0} + 32'(RATE_WIDTH);

  typedef enum logic [2:0] {
    IDLE,
    EXEC,
    TABLE_READ,
    TABLE_RESP,
    ACKED
  } state_t;

  // FREE-RUNNING CONTROL
  logic        free_clk;
  logic        req_sync;
  state_t      state_q;
  logic        ack_q;
  logic        sweep_active_q;
  logic [9:0]  sweep_addr_q;
  logic        core_ready_q;

  pce_clock_gate u_free_gate (
    .clk     (clk),
    .en      (1'b1),
    .test_en (test_en),
    .gclk    (free_clk)
  );

  pce_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (free_clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // COMMAND CAPTURE
  // The APB side holds these while its request is high, so they are taken
  // once, in the cycle after the synchronized request is seen.
  logic        accept;
  logic        cmd_clk;
  logic        cmd_write_q;
  logic [9:0]  cmd_word_q;       // byte address [11:2]
  logic [31:0] cmd_wdata_q;

  assign accept = (state_q == IDLE) && req_sync;

  pce_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_write_q <= xfer_write;
    cmd_word_q  <= xfer_addr;
    cmd_wdata_q <= xfer_wdata;
  end

  // ADDRESS DECODE
  logic       is_id;
  logic       is_index;
  logic       is_data;
  logic       is_counter;
  logic       is_profile;
  logic [2:0] counter_sel;
  logic [2:0] profile_sel;
  logic       profile_limit;
  logic       mapped;
  logic       exec;
  logic       access_ok;
  logic       table_wait;
  logic       reg_write;
  logic       table_read;

  assign is_id         = cmd_word_q == 10'h000;
  assign is_index      = cmd_word_q == 10'h002;
  assign is_data       = cmd_word_q == 10'h003;
  assign is_counter    = (cmd_word_q >= 10'h004) && (cmd_word_q <= 10'h00B);
  assign is_profile    = cmd_word_q[9:4] == 6'b000100;
  assign counter_sel   = 3'(cmd_word_q - 10'h004);
  assign profile_sel   = cmd_word_q[3:1];
  assign profile_limit = cmd_word_q[0];
  assign mapped        = is_id || is_index || is_data || is_counter || is_profile;

  // A table access stays in EXEC while a restart clear holds port B, and
  // is dropped there if its request falls first.
  assign exec       = state_q == EXEC;
  assign access_ok  = core_ready_q && mapped && !(is_id && cmd_write_q);
  assign table_wait = exec && access_ok && is_data && clear_valid;
  assign reg_write  = exec && access_ok && cmd_write_q && !table_wait;
  assign table_read = exec && access_ok && is_data && !cmd_write_q && !table_wait;

  // CONTROL
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= EXEC;
          end
        end
        EXEC: begin
          if (table_wait) begin
            // A waiting table access whose request has fallen (presetn)
            // is dropped unacknowledged, so the next request finds IDLE.
            if (!req_sync) begin
              state_q <= IDLE;
            end
          end else if (table_read) begin
            state_q <= TABLE_READ;
          end else begin
            state_q <= ACKED;
            ack_q   <= 1'b1;
          end
        end
        TABLE_READ: begin
          state_q <= TABLE_RESP;
        end
        TABLE_RESP: begin
          state_q <= ACKED;
          ack_q   <= 1'b1;
        end
        ACKED: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          ack_q   <= 1'b0;
        end
      endcase
    end
  end

  // SWEEP
  // sweep_active resets high, so the first zero write is at the first edge
  // after the reset synchronizer releases and the last is 1,023 edges later.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_addr_q   <= '0;
      core_ready_q   <= 1'b0;
    end else if (sweep_active_q) begin
      sweep_addr_q <= sweep_addr_q + 10'd1;
      if (sweep_addr_q == 10'h3FF) begin
        sweep_active_q <= 1'b0;
        core_ready_q   <= 1'b1;
      end
    end
  end

  // TABLE INDEX
  logic       index_clk;
  logic       index_load;
  logic [9:0] table_index_q;

  assign index_load = reg_write && is_index;

  pce_clock_gate u_index_gate (
    .clk     (clk),
    .en      (index_load),
    .test_en (test_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index_q <= '0;
    end else begin
      table_index_q <= cmd_wdata_q[9:0];
    end
  end

  // U_CFG PORT B
  // A table write leaves a pending restart request unless it sets bit 1, and
  // a clear writes bit 1 alone.
  logic        table_write;

  assign table_write = reg_write && is_data;

  always_comb begin
    if (sweep_active_q) begin
      cfg_b_men   = 1'b1;
      cfg_b_wen   = 1'b1;
      cfg_b_addr  = sweep_addr_q;
      cfg_b_wdata = '0;
      cfg_b_mask  = '1;
    end else if (clear_valid) begin
      cfg_b_men   = 1'b1;
      cfg_b_wen   = 1'b1;
      cfg_b_addr  = clear_client;
      cfg_b_wdata = '0;
      cfg_b_mask  = 32'h0000_0002;
    end else begin
      cfg_b_men   = table_write || table_read;
      cfg_b_wen   = table_write;
      cfg_b_addr  = table_index_q;
      cfg_b_wdata = cmd_wdata_q;
      cfg_b_mask  = {30'h3FFF_FFFF, cmd_wdata_q[1], 1'b1};
    end
  end

  // Read data sits on the macro pins from the edge that ends EXEC
  logic        capture_clk;
  logic [31:0] table_capture_q;

  pce_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (state_q == TABLE_READ),
    .test_en (test_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    table_capture_q <= cfg_b_rdata;
  end

  // EVENT COUNTERS
  logic [7:0]       counter_clear;
  logic [7:0][31:0] counter_value;

  for (genvar i = 0; i < 8; i++) begin : gen_counter
    logic        count_clk;
    logic [31:0] count_q;

    assign counter_clear[i] = reg_write && is_counter && (counter_sel == 3'(i));

    pce_clock_gate u_gate (
      .clk     (clk),
      .en      (events[i] || counter_clear[i]),
      .test_en (test_en),
      .gclk    (count_clk)
    );

    // A clear and an event in one cycle leave 1
    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (counter_clear[i]) begin
        count_q <= {31'd0, events[i]};
      end else begin
        count_q <= count_q + {31'd0, events[i]};
      end
    end

    assign counter_value[i] = count_q;
  end

  // GAIN PROFILES
  for (genvar p = 0; p < 8; p++) begin : gen_profile
    logic        gain_clk;
    logic        limit_clk;
    logic        gain_load;
    logic        limit_load;
    logic [31:0] gain_q;
    logic [19:0] limit_q;

    assign gain_load  = reg_write && is_profile && (profile_sel == 3'(p)) && !profile_limit;
    assign limit_load = reg_write && is_profile && (profile_sel == 3'(p)) && profile_limit;

    pce_clock_gate u_gain_gate (
      .clk     (clk),
      .en      (gain_load),
      .test_en (test_en),
      .gclk    (gain_clk)
    );

    pce_clock_gate u_limit_gate (
      .clk     (clk),
      .en      (limit_load),
      .test_en (test_en),
      .gclk    (limit_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_q <= '0;
      end else begin
        gain_q <= cmd_wdata_q;
      end
    end

    always_ff @(posedge limit_clk or negedge rst_n) begin
      if (!rst_n) begin
        limit_q <= '0;
      end else begin
        limit_q <= cmd_wdata_q[19:0];
      end
    end

    assign prof_gain[32*p +: 32]  = gain_q;
    assign prof_limit[20*p +: 20] = limit_q;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_index) begin
      read_value = {22'd0, table_index_q};
    end else if (is_counter) begin
      read_value = counter_value[counter_sel];
    end else if (is_profile && profile_limit) begin
      read_value = {12'd0, prof_limit[20*profile_sel +: 20]};
    end else if (is_profile) begin
      read_value = prof_gain[32*profile_sel +: 32];
    end
  end

  // RESPONSE
  // Loaded once per transfer and held while the acknowledge is high.
  logic        resp_clk;
  logic        resp_load;
  logic        resp_err_q;
  logic [31:0] resp_rdata_q;

  assign resp_load = (exec && !table_read && !table_wait) || (state_q == TABLE_RESP);

  pce_clock_gate u_resp_gate (
    .clk     (clk),
    .en      (resp_load),
    .test_en (test_en),
    .gclk    (resp_clk)
  );

  always_ff @(posedge resp_clk) begin
    if (state_q == TABLE_RESP) begin
      resp_err_q   <= 1'b0;
      resp_rdata_q <= table_capture_q;
    end else if (access_ok && !cmd_write_q) begin
      resp_err_q   <= 1'b0;
      resp_rdata_q <= read_value;
    end else begin
      resp_err_q   <= !access_ok;
      resp_rdata_q <= '0;
    end
  end

  // OUTPUTS
  assign xfer_ack     = ack_q;
  assign xfer_err     = resp_err_q;
  assign xfer_rdata   = resp_rdata_q;
  assign core_ready   = core_ready_q;
  assign sweep_active = sweep_active_q;
  assign sweep_addr   = sweep_addr_q;

endmodule
