// Record input, state memory read and capture of the read data (S0 to S2).
module pce_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         core_ready,
  input  logic         ing_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [223:0] ing_record,      // bits [223:222] reserved
  /* verilator lint_on UNUSEDSIGNAL */

  // Port B writes seen in flight
  input  logic         cfg_b_men,
  input  logic         cfg_b_wen,
  input  logic [9:0]   cfg_b_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_b_wdata,     // only the restart request is used
  input  logic [31:0]  cfg_b_mask,
  input  logic [31:0]  cfg_b_rdata,     // bits [31:10] have no function
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         seq_wb_valid,
  input  logic [9:0]   seq_wb_client,
  input  logic [31:0]  seq_wb_word,
  input  logic         sv_wb_valid,
  input  logic [9:0]   sv_wb_client,
  input  logic [95:0]  sv_wb_image,

  // Port A of u_cfg and u_sv0 to u_sv3
  output logic         rd_men,
  output logic [9:0]   rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_rdata,       // bits [31:10] have no function
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  sv0_rdata,
  input  logic [31:0]  sv1_rdata,
  input  logic [31:0]  sv2_rdata,
  input  logic [31:0]  sv3_rdata,

  output logic         rx_event,
  output logic         s2_valid,
  output logic [3:0]   s2_kind,         // Sync, Delay_Req, Follow_Up, Delay_Resp
  output logic [9:0]   s2_client,
  output logic [15:0]  s2_seq,
  output logic [63:0]  s2_sum,
  output logic [63:0]  s2_diff,
  output logic [63:0]  s2_hw,
  output logic [9:0]   s2_cfg,
  output logic [31:0]  s2_seq_word,
  output logic [95:0]  s2_image
);

  // VALID BITS

  logic valid_gclk;
  logic take;
  logic s0_valid;
  logic s1_valid;

  pce_clock_gate u_valid_gate (
    .clk     (clk),
    .en      (1'b1),
    .test_en (test_en),
    .gclk    (valid_gclk)
  );

  assign take = ing_valid & core_ready;

  always_ff @(posedge valid_gclk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= take;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  assign rx_event = s0_valid;

  // S0 INPUT REGISTER AND TYPE DECODE

  logic        s0_gclk;
  logic [3:0]  kind;
  logic [3:0]  s0_kind;
  logic [9:0]  s0_client;
  logic [15:0] s0_seq;
  logic [63:0] s0_msg;
  logic [63:0] s0_corr;
  logic [63:0] s0_hw;

  pce_clock_gate u_s0_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (s0_gclk)
  );

  always_comb begin
    kind = 4'b0000;
    case (ing_record[3:0])
      4'h0:    kind = 4'b0001;
      4'h1:    kind = 4'b0010;
      4'h8:    kind = 4'b0100;
      4'h9:    kind = 4'b1000;
      default: kind = 4'b0000;
    endcase
  end

  always_ff @(posedge s0_gclk) begin
    s0_kind   <= kind;
    s0_client <= ing_record[13:4];
    s0_seq    <= ing_record[29:14];
    s0_msg    <= ing_record[93:30];
    s0_corr   <= ing_record[157:94];
    s0_hw     <= ing_record[221:158];
  end

  // S1 READ CYCLE

  logic        s1_gclk;
  logic [3:0]  s1_kind;
  logic [9:0]  s1_client;
  logic [15:0] s1_seq;
  logic [63:0] s1_sum;
  logic [63:0] s1_diff;
  logic [63:0] s1_hw;
  logic        s1_cfg_hit;
  logic        s1_seq_hit;
  logic [31:0] s1_seq_word;
  logic        s1_sv_hit;
  logic [95:0] s1_sv_image;

  assign rd_men  = s0_valid & (|s0_kind);
  assign rd_addr = s0_client;

  pce_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (s0_valid),
    .test_en (test_en),
    .gclk    (s1_gclk)
  );

  // Writes landing on the read edge leave the read data undefined, so they
  // are held beside the record and replace the captured word at S3. A
  // configuration write is taken from the write-through data of port B.
  always_ff @(posedge s1_gclk) begin
    s1_kind     <= s0_kind;
    s1_client   <= s0_client;
    s1_seq      <= s0_seq;
    s1_sum      <= s0_msg + s0_corr;
    s1_diff     <= (s0_kind[0] ? s0_hw : s0_msg) - s0_corr;
    s1_hw       <= s0_hw;
    s1_cfg_hit  <= cfg_b_men & cfg_b_wen & (cfg_b_addr == s0_client);
    s1_seq_hit  <= seq_wb_valid & (seq_wb_client == s0_client);
    s1_seq_word <= seq_wb_word;
    s1_sv_hit   <= sv_wb_valid & (sv_wb_client == s0_client);
    s1_sv_image <= sv_wb_image;
  end

  // S2 CAPTURE

  logic        s2_gclk;
  logic        request_hit;
  logic        seq_hit;
  logic        sv_hit;
  logic [9:0]  s2_cfg_q;
  logic [9:0]  s2_cfg_through_q;
  logic [31:0] s2_sv0_q;
  logic [31:0] s2_sv1_q;
  logic [31:0] s2_sv2_q;
  logic [31:0] s2_sv3_q;
  logic        s2_cfg_hit;
  logic        s2_seq_hit;
  logic        s2_request_hit;
  logic        s2_request_value;
  logic [31:0] s2_seq_snoop;
  logic        s2_sv_hit;
  logic [95:0] s2_sv_snoop;

  pce_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (test_en),
    .gclk    (s2_gclk)
  );

  // The restart request also takes the port B writes of the S1 cycle.
  assign request_hit = cfg_b_men & cfg_b_wen & cfg_b_mask[1] & (cfg_b_addr == s1_client);
  assign seq_hit     = seq_wb_valid & (seq_wb_client == s1_client);
  assign sv_hit      = sv_wb_valid & (sv_wb_client == s1_client);

  always_ff @(posedge s2_gclk) begin
    s2_cfg_q         <= cfg_rdata[9:0];
    s2_cfg_through_q <= cfg_b_rdata[9:0];
    s2_sv0_q         <= sv0_rdata;
    s2_sv1_q         <= sv1_rdata;
    s2_sv2_q         <= sv2_rdata;
    s2_sv3_q         <= sv3_rdata;
    s2_kind          <= s1_kind;
    s2_client        <= s1_client;
    s2_seq           <= s1_seq;
    s2_sum           <= s1_sum;
    s2_diff          <= s1_diff;
    s2_hw            <= s1_hw;
    s2_cfg_hit       <= s1_cfg_hit;
    s2_request_hit   <= request_hit;
    s2_request_value <= cfg_b_wdata[1];
    s2_seq_hit       <= seq_hit | s1_seq_hit;
    s2_seq_snoop     <= seq_hit ? seq_wb_word : s1_seq_word;
    s2_sv_hit        <= sv_hit | s1_sv_hit;
    s2_sv_snoop      <= sv_hit ? sv_wb_image : s1_sv_image;
  end

  // CONFIGURATION AND STATE AS READ

  logic [9:0] cfg_read;

  assign cfg_read    = s2_cfg_hit ? s2_cfg_through_q : s2_cfg_q;
  assign s2_cfg      = {cfg_read[9:2], s2_request_hit ? s2_request_value : cfg_read[1], cfg_read[0]};
  assign s2_seq_word = s2_seq_hit ? s2_seq_snoop : s2_sv3_q;
  assign s2_image    = s2_sv_hit ? s2_sv_snoop : {s2_sv2_q, s2_sv1_q, s2_sv0_q};

endmodule
