package pce_power_pkg;

  // edges between a cycle and its check, beyond the latest output (15)
  localparam int LAG = 20;

  // marks are kept by edge * KEY + rule
  localparam int KEY = 128;

  // what a record is at S3, for the gate-on counts
  localparam int KIND_SYNC       = 0;
  localparam int KIND_FOLLOW_UP  = 1;
  localparam int KIND_EGRESS     = 2;
  localparam int KIND_DELAY_RESP = 3;
  localparam int KIND_COMPLETE   = 4;
  localparam int KIND_DROPPED    = 5;
  localparam int KINDS           = 6;
  localparam int KIND_LOAD       = 8;  // added to the kind of a workload record

endpackage

// Probes are bound into the kit's clock-gate cell and into the macros,
// because those instances keep their names when the design is flattened.
// Each one checks its enable against the rule that the bench keeps for
// its instance, LAG edges late, once the records around it are known.
module pce_enable_probe
  import pce_power_pkg::*;
(
  input logic enable
);

  int     rule;
  int     group;
  string  name;
  logic   last_enable;
  longint last_edge;

  initial begin
    name = pce_power_tb.instance_name($sformatf("%m"));
    rule = pce_power_tb.enlist(name);
    group = pce_power_tb.group_of(name);
    last_enable = 0;
    last_edge = 0;
  end

  enable_rule: assert property (
    @(posedge pce_power_tb.core_clk) disable iff (!pce_power_tb.judging)
    $past(enable, LAG) === pce_power_tb.wanted(rule, pce_power_tb.edge_now() - LAG))
    else pce_power_tb.enable_fault(name, pce_power_tb.edge_now() - LAG, $past(enable, LAG));

  // Gate-on cycles are counted one cycle late, once the record taken at
  // the edge that ends the cycle is known.
  always @(negedge pce_power_tb.core_clk) begin
    if (group >= 0 && last_enable === 1'b1)
      pce_power_tb.tally(rule, group, last_edge);
    last_enable = enable;
    last_edge = pce_power_tb.core_edges + 1;
  end

endmodule

// The gain profile select of the servo's products, bound into the servo
// unit. It is loaded with every record at its S11 edge and holds between
// them, so it is checked against the value loaded at the edge before.
module pce_select_probe
  import pce_power_pkg::*;
(
  input logic [7:0] select
);

  int    rule;
  string name;

  initial begin
    name = pce_power_tb.instance_name($sformatf("%m"));
    rule = pce_power_tb.enlist(name);
  end

  select_rule: assert property (
    @(posedge pce_power_tb.core_clk) disable iff (!pce_power_tb.judging)
    $past(select, LAG) === pce_power_tb.select_wanted(pce_power_tb.edge_now() - LAG, $past(select, LAG + 1)))
    else pce_power_tb.select_fault(name, pce_power_tb.edge_now() - LAG, $past(select, LAG),
                                   pce_power_tb.select_wanted(pce_power_tb.edge_now() - LAG, $past(select, LAG + 1)));

endmodule

// With +force_high=GATE or +force_low=GATE (a pce_clock_gate instance such
// as u_vclock.u_s7_math_gate), the enable of that gate's cell is forced for
// 100 cycles of the workload, so that the bench is seen to fail on it.
module pce_enable_force;

  string name;
  int    level;

  initial begin
    wait (pce_power_tb.force_from > 0);
    name = pce_power_tb.instance_name($sformatf("%m"));
    level = pce_power_tb.forced_level(name);
    if (level >= 0) begin
      while (pce_power_tb.core_edges < pce_power_tb.force_from)
        @(posedge pce_power_tb.core_clk);
      if (level == 1)
        force sg13g2_slgcp_1.GATE = 1'b1;
      else
        force sg13g2_slgcp_1.GATE = 1'b0;
      $display("%0t enable of %s forced %0d from edge %0d to %0d", $realtime, name, level,
               pce_power_tb.force_from, pce_power_tb.force_to);
      while (pce_power_tb.core_edges < pce_power_tb.force_to)
        @(posedge pce_power_tb.core_clk);
      release sg13g2_slgcp_1.GATE;
    end
  end

endmodule

module pce_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pce_ref_pkg::*;
  import pce_traffic_pkg::*;
  import pce_power_pkg::*;

  bind sg13g2_slgcp_1 pce_enable_probe u_probe (.enable(GATE));
  bind RM_IHPSG13_2P_1024x32_c2_bm_bist pce_enable_probe u_a_probe (.enable(A_MEN));
  bind RM_IHPSG13_2P_1024x32_c2_bm_bist pce_enable_probe u_b_probe (.enable(B_MEN));
  bind RM_IHPSG13_1P_1024x64_c2_bm_bist pce_enable_probe u_a_probe (.enable(A_MEN));
  bind sg13g2_slgcp_1 pce_enable_force u_force ();

  // The servo unit keeps no name in a flattened netlist, so this rule acts
  // only where the design is simulated with its hierarchy.
  bind pce_servo pce_select_probe u_profile_probe (.select(s11_profile));

  // RULES

  localparam int RULE_ALWAYS   = 0;
  localparam int RULE_TAKE     = 1;
  localparam int RULE_STAGE    = 1;      // plus k, for the gate of stage Sk
  localparam int RULE_READ     = 16;
  localparam int RULE_SV3_B    = 17;
  localparam int RULE_SV2_B    = 18;
  localparam int RULE_SV01_B   = 19;
  localparam int RULE_DESC     = 20;
  localparam int RULE_RESULT   = 21;
  localparam int RULE_CFG_B    = 22;
  localparam int RULE_CMD      = 23;
  localparam int RULE_INDEX    = 24;
  localparam int RULE_CAPTURE  = 25;
  localparam int RULE_RESP     = 26;
  localparam int RULE_COUNTER  = 27;     // plus the counter
  localparam int RULE_GAIN     = 35;     // plus the profile
  localparam int RULE_LIMIT    = 43;     // plus the profile
  localparam int RULE_TS       = 51;     // plus the word, t1 to t4
  localparam int RULE_CONVERT  = 50;     // plus k, for the gates of S5 to S8 that a conversion needs
  localparam int RULE_COMPLETE = 50;     // plus k, for the gates of S9 to S13 that a completion needs
  localparam int RULE_PROFILE  = 64;     // a completion's profile select at S11
  localparam int RULES         = 65;

  // GATE GROUPS

  localparam int GROUP_STAGE    = 0;
  localparam int GROUP_S5       = 1;
  localparam int GROUP_CONVERT  = 2;
  localparam int GROUP_COMPLETE = 3;
  localparam int GROUP_RESULT   = 4;
  localparam int GROUP_DESC     = 5;
  localparam int GROUP_TS       = 6;     // plus the word
  localparam int GROUP_SV01_B   = 10;
  localparam int GROUP_SV2_B    = 11;
  localparam int GROUP_SV3_B    = 12;
  localparam int GROUP_READ     = 13;
  localparam int GROUPS         = 14;

  string group_label[GROUPS] = '{"stage gates on the valid bit", "u_tstore S5", "u_vclock S6 to S8 math",
                                 "u_delay, u_servo S9 to S13 math", "u_result S14", "u_matcher descriptor",
                                 "u_ts0 (t1)", "u_ts1 (t2)", "u_ts2 (t3)", "u_ts3 (t4)", "u_sv0, u_sv1 port B",
                                 "u_sv2 port B", "u_sv3 port B", "port A reads"};
  string kind_label[KINDS] = '{"Sync", "Follow_Up", "egress", "Delay_Resp", "complete", "dropped"};

  // RUN OPTIONS

  int  seed;
  real period;
  real pclk_period;

  // PORTS

  logic         core_clk;
  logic         core_rst_n;
  logic         ing_valid;
  logic [223:0] ing_record;
  wire          dreq_valid;
  wire  [47:0]  dreq_desc;
  wire          res_valid;
  wire  [159:0] res_data;
  logic         pclk;
  logic         presetn;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  pce_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_record (ing_record),
    .dreq_valid (dreq_valid),
    .dreq_desc  (dreq_desc),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // BENCH STATE

  typedef struct {
    longint      first;          // first core edge after the decision
    logic [11:0] addr;
    bit          write;
  } access_t;

  // What a record does at S3 and what it needs after
  typedef struct {
    int       kind;
    bit       known;             // a known message type
    bit       taking;            // and an enabled client
    bit       sync;
    bit       egress;            // an accepted egress report
    bit       completes;
    bit       converts;
    bit       consumes;          // consumes a restart request
    bit [3:0] stores;            // timestamp words written, t1 to t4
    bit [3:0] words;             // timestamp macros enabled
  } needs_t;

  pce_model  model;
  pce_client clients[CLIENTS];

  longint  core_edges;
  bit      judging;
  int      errors = 0;
  int      faults = 0;
  int      probes = 0;
  int      rule_of[string];
  int      probes_per_rule[RULES];
  int      faults_of[string];
  string   rule_example[RULES];
  int      enabled_edges[RULES];

  byte     marks[longint];       // the kind of the record, by edge * KEY + rule
  access_t accesses[$];
  longint  sweep_first;
  longint  reset_edges[$];
  longint  quiet_from;
  longint  quiet_to;

  logic [7:0]   profile_loads[longint];  // the profile select loaded at an edge

  logic [223:0] stim_q[$];
  bit           expect_dreq[longint];
  logic [47:0]  expect_desc[longint];
  bit           expect_res[longint];
  logic [159:0] expect_data[longint];
  int           results;
  int           consumed;

  realtime apb_last_finish;

  int           load[$];
  logic [223:0] load_pending[CLIENTS][$];
  bit           load_on;
  bit           ing_load;
  int           load_records[KINDS];
  int           group_gates[GROUPS];
  longint       gate_on[GROUPS][KINDS];
  int           group_of_name[string];

  string        force_gate;
  int           force_level;
  longint       force_from;
  longint       force_to;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // INSTANCE RULES

  function automatic string instance_name(string path);
    string name = "";
    int start = -1;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (start < 0 && path.substr(i, i + 3) == "dut.")
        start = i + 4;
    for (int i = start; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    return name;
  endfunction

  function automatic void add_rule(string name, int rule, int group = -1);
    rule_of[name] = rule;
    if (group >= 0)
      group_of_name[name] = group;
  endfunction

  // Every clock-gate cell and macro enable pin of the specification's
  // tables, by instance. A gate and the macro pin behind it share one
  // enable, so only the gate is counted in a group.
  function automatic void fill_rules();
    string units[6] = '{"u_ingress", "u_matcher", "u_vclock", "u_delay", "u_servo", "u_result"};
    string memories[4] = '{"u_sv0", "u_sv1", "u_sv2", "u_sv3"};
    int    sv_b_rule[4] = '{RULE_SV01_B, RULE_SV01_B, RULE_SV2_B, RULE_SV3_B};
    int    sv_b_group[4] = '{GROUP_SV01_B, GROUP_SV01_B, GROUP_SV2_B, GROUP_SV3_B};
    add_rule("u_core_rst_gate.u_cell.u_probe", RULE_ALWAYS);
    add_rule("u_regs.u_free_gate.u_cell.u_probe", RULE_ALWAYS);
    foreach (units[i])
      add_rule({units[i], ".u_valid_gate.u_cell.u_probe"}, RULE_ALWAYS);
    add_rule("u_ingress.u_s0_gate.u_cell.u_probe", RULE_TAKE, GROUP_STAGE);
    add_rule("u_ingress.u_s1_gate.u_cell.u_probe", RULE_STAGE + 1, GROUP_STAGE);
    add_rule("u_matcher.u_s1_gate.u_cell.u_probe", RULE_STAGE + 1, GROUP_STAGE);
    add_rule("u_ingress.u_s2_gate.u_cell.u_probe", RULE_STAGE + 2, GROUP_STAGE);
    add_rule("u_matcher.u_s2_gate.u_cell.u_probe", RULE_STAGE + 2, GROUP_STAGE);
    for (int k = 3; k <= 5; k++)
      add_rule($sformatf("u_matcher.u_s%0d_gate.u_cell.u_probe", k), RULE_STAGE + k, GROUP_STAGE);
    for (int k = 3; k <= 4; k++)
      add_rule($sformatf("u_tstore.u_s%0d_gate.u_cell.u_probe", k), RULE_STAGE + k, GROUP_STAGE);
    add_rule("u_tstore.u_s5_gate.u_cell.u_probe", RULE_CONVERT + 5, GROUP_S5);
    add_rule("u_matcher.u_desc_gate.u_cell.u_probe", RULE_DESC, GROUP_DESC);
    for (int k = 6; k <= 8; k++) begin
      add_rule($sformatf("u_vclock.u_s%0d_gate.u_cell.u_probe", k), RULE_STAGE + k, GROUP_STAGE);
      add_rule($sformatf("u_vclock.u_s%0d_math_gate.u_cell.u_probe", k), RULE_CONVERT + k, GROUP_CONVERT);
    end
    for (int k = 9; k <= 11; k++) begin
      add_rule($sformatf("u_delay.u_s%0d_gate.u_cell.u_probe", k), RULE_STAGE + k, GROUP_STAGE);
      add_rule($sformatf("u_delay.u_s%0d_math_gate.u_cell.u_probe", k), RULE_COMPLETE + k, GROUP_COMPLETE);
    end
    for (int k = 12; k <= 13; k++) begin
      add_rule($sformatf("u_servo.u_s%0d_gate.u_cell.u_probe", k), RULE_STAGE + k, GROUP_STAGE);
      add_rule($sformatf("u_servo.u_s%0d_math_gate.u_cell.u_probe", k), RULE_COMPLETE + k, GROUP_COMPLETE);
    end
    add_rule("u_result.u_s14_gate.u_cell.u_probe", RULE_RESULT, GROUP_RESULT);
    add_rule("u_regs.u_cmd_gate.u_cell.u_probe", RULE_CMD);
    add_rule("u_regs.u_index_gate.u_cell.u_probe", RULE_INDEX);
    add_rule("u_regs.u_capture_gate.u_cell.u_probe", RULE_CAPTURE);
    add_rule("u_regs.u_resp_gate.u_cell.u_probe", RULE_RESP);
    for (int i = 0; i < COUNTERS; i++)
      add_rule($sformatf("u_regs.gen_counter[%0d].u_gate.u_cell.u_probe", i), RULE_COUNTER + i);
    for (int p = 0; p < PROFILES; p++) begin
      add_rule($sformatf("u_regs.gen_profile[%0d].u_gain_gate.u_cell.u_probe", p), RULE_GAIN + p);
      add_rule($sformatf("u_regs.gen_profile[%0d].u_limit_gate.u_cell.u_probe", p), RULE_LIMIT + p);
    end
    add_rule("u_cfg.u_a_gate.u_cell.u_probe", RULE_READ, GROUP_READ);
    add_rule("u_cfg.u_mem.u_a_probe", RULE_READ);
    add_rule("u_cfg.u_b_gate.u_cell.u_probe", RULE_CFG_B);
    add_rule("u_cfg.u_mem.u_b_probe", RULE_CFG_B);
    foreach (memories[i]) begin
      add_rule({memories[i], ".u_a_gate.u_cell.u_probe"}, RULE_READ, GROUP_READ);
      add_rule({memories[i], ".u_mem.u_a_probe"}, RULE_READ);
      add_rule({memories[i], ".u_b_gate.u_cell.u_probe"}, sv_b_rule[i], sv_b_group[i]);
      add_rule({memories[i], ".u_mem.u_b_probe"}, sv_b_rule[i]);
    end
    for (int i = 0; i < 4; i++) begin
      add_rule($sformatf("u_ts%0d.u_gate.u_cell.u_probe", i), RULE_TS + i, GROUP_TS + i);
      add_rule($sformatf("u_ts%0d.u_mem.u_a_probe", i), RULE_TS + i);
    end
    add_rule("u_servo.u_profile_probe", RULE_PROFILE);
  endfunction

  function automatic int enlist(string name);
    if (rule_of.num() == 0)
      fill_rules();
    probes++;
    if (!rule_of.exists(name)) begin
      fail($sformatf("clock gate or macro port %s has no enable rule in the specification", name));
      return -1;
    end
    if (probes_per_rule[rule_of[name]]++ == 0)
      rule_example[rule_of[name]] = name;
    return rule_of[name];
  endfunction

  function automatic int group_of(string name);
    if (!group_of_name.exists(name))
      return -1;
    group_gates[group_of_name[name]]++;
    return group_of_name[name];
  endfunction

  function automatic int forced_level(string name);
    if (force_gate == "" || name != {force_gate, ".u_cell.u_force"})
      return -1;
    return force_level;
  endfunction

  // Whether an enable is required high in the cycle that ends at an edge.
  // Every other cycle requires it low.
  function automatic bit wanted(int rule, longint edge_index);
    if (rule == RULE_ALWAYS)
      return 1;
    if (rule < 0)
      return 0;
    if (marks.exists(edge_index * KEY + rule))
      return 1;
    if ((rule == RULE_CFG_B || rule == RULE_SV01_B || rule == RULE_SV2_B || rule == RULE_SV3_B)
        && edge_index >= sweep_first && edge_index < sweep_first + CLIENTS)
      return 1;
    if (rule == RULE_CFG_B || rule == RULE_SV01_B || rule == RULE_SV2_B || rule == RULE_SV3_B)
      foreach (reset_edges[i])
        if (edge_index >= reset_edges[i] && edge_index < sweep_first && edge_index < reset_edges[i] + 20)
          return 1;
    foreach (accesses[i])
      if (access_wants(accesses[i], rule, edge_index))
        return 1;
    return 0;
  endfunction

  // An access that crosses is seen by the core two edges after the first
  // core edge past its decision, carried out in EXEC at the next edge, and
  // a table access waits there while a restart clear holds port B.
  function automatic bit access_wants(access_t access, int rule, longint edge_index);
    logic [11:0] word = {access.addr[11:2], 2'b00};
    bit table_access = word == REG_TABLE_DATA;
    longint carried = table_access ? model.write_edge(access.first) : access.first;
    bit table_read = table_access && !access.write;
    case (rule)
      RULE_CMD:     return edge_index == access.first - 1;
      RULE_CFG_B:   return table_access && edge_index == carried;
      RULE_CAPTURE: return table_read && edge_index == carried + 1;
      RULE_RESP:    return edge_index == (table_read ? carried + 2 : carried);
      RULE_INDEX:   return access.write && word == REG_TABLE_INDEX && edge_index == carried;
      default: ;
    endcase
    if (access.write && edge_index == carried) begin
      if (rule >= RULE_COUNTER && rule < RULE_COUNTER + COUNTERS)
        return word == REG_COUNTER0 + 4 * (rule - RULE_COUNTER);
      if (rule >= RULE_GAIN && rule < RULE_GAIN + PROFILES)
        return word == REG_PROFILE0 + 8 * (rule - RULE_GAIN);
      if (rule >= RULE_LIMIT && rule < RULE_LIMIT + PROFILES)
        return word == REG_PROFILE0 + 8 * (rule - RULE_LIMIT) + 4;
    end
    return 0;
  endfunction

  // The profile select in the cycle that ends at an edge is what a record
  // loaded at the edge before, or else its value one cycle earlier.
  function automatic logic [7:0] select_wanted(longint edge_index, logic [7:0] held);
    if (profile_loads.exists(edge_index - 1))
      return profile_loads[edge_index - 1];
    return held;
  endfunction

  function automatic void select_fault(string name, longint edge_index, logic [7:0] value, logic [7:0] expected);
    faults++;
    faults_of[name]++;
    if (faults_of[name] <= 3)
      $display("ERROR %0t: %s is %b in the cycle that ends at core edge %0d, the rule requires %b", $realtime,
               name, value, edge_index, expected);
  endfunction

  function automatic void enable_fault(string name, longint edge_index, logic value);
    string during = "";
    foreach (reset_edges[i])
      if (edge_index >= reset_edges[i] && edge_index < reset_edges[i] + 20 && edge_index < sweep_first)
        during = " (core reset or its synchronizer cycles, before the sweep)";
    faults++;
    faults_of[name]++;
    if (faults_of[name] <= 3)
      $display("ERROR %0t: %s is %b in the cycle that ends at core edge %0d, the rule requires %0b%s", $realtime,
               name, value, edge_index, wanted(rule_of.exists(name) ? rule_of[name] : -1, edge_index), during);
  endfunction

  // Index of the core edge at this time, counted from 1 as core_edges is,
  // without depending on the order of processes at the edge.
  function automatic longint edge_now();
    return longint'($floor($realtime / period + 0.5));
  endfunction

  function automatic void mark(int rule, longint edge_index, byte kind);
    marks[edge_index * KEY + rule] = kind;
  endfunction

  // A gate-on cycle of a workload record, by the kind of the record.
  function automatic void tally(int rule, int group, longint edge_index);
    longint key = edge_index * KEY + rule;
    if (!judging || !marks.exists(key) || marks[key] < KIND_LOAD)
      return;
    gate_on[group][marks[key] - KIND_LOAD]++;
  endfunction

  // CLOCKS

  task automatic start_clocks();
    core_clk = 0;
    pclk = 0;
    fork
      forever #(period / 2) core_clk = !core_clk;
      begin
        #(3.7);
        forever #(pclk_period / 2) pclk = !pclk;
      end
    join_none
  endtask

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  // Enabled cycles per rule, to show that every rule was exercised.
  always @(posedge core_clk)
    if (judging)
      for (int rule = 1; rule < RULES; rule++)
        if (wanted(rule, core_edges))
          enabled_edges[rule]++;

  // INGRESS

  // Records are driven a fifth of a period after the edge, and none near
  // the end of a sweep, whose exact first counting edge is not stated.
  always @(posedge core_clk) begin
    longint next_edge;
    #(period / 5);
    next_edge = core_edges + 1;
    ing_valid = 0;
    ing_load = 0;
    ing_record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (next_edge >= quiet_from && next_edge <= quiet_to) begin
      ing_valid = 0;
    end else if (stim_q.size() > 0) begin
      ing_valid = 1;
      ing_record = stim_q.pop_front();
    end else if (load_on) begin
      ing_valid = 1;
      ing_load = 1;
      ing_record = load_next();
    end
  end

  // What a record is at S3, from the model's outcome and the client's
  // state that the record meets and the one that it leaves. A record that
  // consumes a restart meets zero state, so it holds no t3.
  function automatic needs_t needs_of(logic [3:0] message, outputs_t out, client_state_t met,
                                      client_state_t left);
    needs_t needs = '{default: 0};
    bit     held_t3 = met.f3 && !out.consumed;
    bit     accepted = out.stores && message != MSG_SYNC;
    needs.known = out.known;
    needs.taking = out.taking;
    needs.consumes = out.consumed;
    needs.sync = out.taking && message == MSG_SYNC;
    needs.egress = accepted && message == MSG_DELAY_REQ;
    needs.completes = out.res_valid;

    // stored words
    if (needs.sync) begin
      needs.stores[1] = 1;
      needs.stores[0] = left.f1;
    end
    if (accepted && message == MSG_FOLLOW_UP)
      needs.stores[0] = 1;
    if (needs.egress)
      needs.stores[2] = 1;
    if (accepted && message == MSG_DELAY_RESP)
      needs.stores[3] = 1;

    // words read for the conversion
    needs.converts = (needs.sync && held_t3) || needs.egress || needs.completes;
    needs.words = needs.stores;
    if (needs.completes)
      needs.words = 4'b1111;
    if (needs.egress)
      needs.words[1] = 1;
    if (needs.sync && held_t3)
      needs.words[2] = 1;

    if (needs.completes)
      needs.kind = KIND_COMPLETE;
    else if (needs.sync)
      needs.kind = KIND_SYNC;
    else if (needs.egress)
      needs.kind = KIND_EGRESS;
    else if (accepted && message == MSG_FOLLOW_UP)
      needs.kind = KIND_FOLLOW_UP;
    else if (accepted && message == MSG_DELAY_RESP)
      needs.kind = KIND_DELAY_RESP;
    else
      needs.kind = KIND_DROPPED;
    return needs;
  endfunction

  // Records taken at an edge are processed at once: the bench never writes
  // the table of a client while its records run, so the model needs no
  // output to settle a write.
  always @(negedge core_clk)
    if (model != null)
      monitor();

  function automatic void monitor();
    longint  now = core_edges + 1;
    realtime at = $realtime + period / 2;
    outputs_t out;

    if (core_rst_n === 1'b1 && ing_valid === 1'b1 && model.core_ready(at)) begin
      int            client = int'(ing_record[13:4]);
      client_state_t met = model.current(client);
      needs_t        needs;
      byte           kind;
      out = model.process(ing_record, now, at, 0, '0);
      needs = needs_of(ing_record[3:0], out, met, model.current(client));
      kind = byte'(needs.kind + (ing_load ? KIND_LOAD : 0));
      if (ing_load)
        load_records[needs.kind]++;

      mark(RULE_TAKE, now, kind);
      mark(RULE_COUNTER + CNT_RX, now + 1, kind);
      for (int k = 1; k <= 14; k++)
        mark(RULE_STAGE + k, now + k, kind);
      if (needs.known)
        mark(RULE_READ, now + 1, kind);

      // S3 accesses
      if (needs.sync || needs.consumes)
        mark(RULE_SV3_B, now + 4, kind);
      for (int word = 0; word < 4; word++)
        if (needs.words[word])
          mark(RULE_TS + word, now + 4, kind);
      if (needs.consumes) begin
        mark(RULE_CFG_B, now + 4, kind);
        consumed++;
      end
      if (out.drop >= 0)
        mark(RULE_COUNTER + out.drop, now + 4, kind);

      // arithmetic stages
      if (needs.converts)
        for (int k = 5; k <= 8; k++)
          mark(RULE_CONVERT + k, now + k, kind);
      if (needs.completes)
        for (int k = 9; k <= 13; k++)
          mark(RULE_COMPLETE + k, now + k, kind);

      // profile select at S11
      profile_loads[now + 11] = 8'd0;
      if (needs.completes) begin
        if (clients[client] == null)
          fail($sformatf("completion of client %0d, which the bench never configured", client));
        else
          profile_loads[now + 11] = 8'd1 << clients[client].profile;
        mark(RULE_PROFILE, now + 12, kind);
      end

      // S13 write-back
      if (needs.taking)
        mark(RULE_SV2_B, now + 14, kind);
      if (needs.sync || needs.egress || needs.completes || needs.consumes)
        mark(RULE_SV01_B, now + 14, kind);

      // outputs
      if (out.valid) begin
        mark(RULE_DESC, now + 5, kind);
        mark(RULE_COUNTER + CNT_DREQ, now + 6, kind);
        expect_dreq[now + 6] = 1;
        expect_desc[now + 6] = out.desc;
      end
      if (out.res_valid) begin
        mark(RULE_RESULT, now + 14, kind);
        mark(RULE_COUNTER + CNT_RESULTS, now + 15, kind);
        expect_res[now + 15] = 1;
        expect_data[now + 15] = out.res;
      end
    end
    model.settle(at - 6 * period);

    if (!judging)
      return;
    if (dreq_valid !== expect_dreq.exists(now))
      fail($sformatf("dreq_valid %b at edge %0d", dreq_valid, now));
    else if (dreq_valid && dreq_desc !== expect_desc[now])
      fail($sformatf("descriptor %012h at edge %0d, expected %012h", dreq_desc, now, expect_desc[now]));
    if (res_valid !== expect_res.exists(now))
      fail($sformatf("res_valid %b at edge %0d", res_valid, now));
    else if (res_valid && res_data !== expect_data[now])
      fail($sformatf("result at edge %0d differs from the model", now));
    if (res_valid === 1'b1)
      results++;
    if (errors + model.errors >= 25)
      finish_run();
  endfunction

  task automatic send(logic [223:0] record);
    stim_q.push_back(record);
  endtask

  task automatic gap(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_stim();
    while (stim_q.size() > 0)
      @(posedge core_clk);
    gap(20);
  endtask

  // APB

  // Every transfer starts from an idle slave, at least eight pclk cycles
  // after the last, so that it is decided at the edge that samples its
  // setup.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit slverr);
    int handle;
    int waits = 0;
    realtime start;
    while ($realtime < apb_last_finish + 8 * pclk_period)
      @(posedge pclk);
    #(pclk_period / 10);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : $urandom;
    @(posedge pclk);
    start = $realtime;
    handle = model.apb_begin(write, addr, wdata, start, start);
    if (model.core_ready(start - 4 * pclk_period) && model.core_ready(start))
      accesses.push_back('{first: model.edge_after(start) + 3, addr: addr, write: write});
    #(pclk_period / 10);
    apb_enable = 1;
    forever begin
      @(negedge pclk);
      rdata = apb_rdata;
      slverr = apb_slverr;
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB transfer to 0x%03h never ended", addr));
        break;
      end
    end
    @(posedge pclk);
    apb_last_finish = $realtime;
    #(pclk_period / 10);
    apb_sel = 0;
    apb_enable = 0;
    apb_addr = 12'($urandom);
    model.apb_end(handle, apb_last_finish, slverr, rdata, 0);
    while (accesses.size() > 0 && accesses[0].first + 40 < core_edges)
      void'(accesses.pop_front());
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb(1, addr, data, rdata, slverr);
  endtask

  task automatic read_reg(logic [11:0] addr);
    logic [31:0] rdata;
    bit slverr;
    apb(0, addr, '0, rdata, slverr);
  endtask

  task automatic configure(pce_client client);
    write_reg(REG_TABLE_INDEX, client.id);
    write_reg(REG_TABLE_DATA, client.config_word());
    client.restart_request = 0;
  endtask

  // RESETS

  // Both resets at once, released together. The sweep writes its first
  // client two edges after the first core edge that follows the release.
  task automatic core_reset();
    @(posedge core_clk);
    #(period * 0.3);
    core_rst_n = 0;
    presetn = 0;
    $display("%0t core reset asserted before edge %0d", $realtime, model.edge_after($realtime));
    model.core_reset($realtime);
    forget_from(model.edge_after($realtime));
    reset_edges.push_back(model.edge_after($realtime));
    stim_q.delete();
    expect_dreq.delete();
    expect_desc.delete();
    expect_res.delete();
    expect_data.delete();
    foreach (clients[i])
      if (clients[i] != null)
        clients[i].sweep();
    fork
      begin
        gap(LAG + 2);
        judging = 1;
      end
    join_none
    repeat (4)
      @(posedge pclk);
    #(pclk_period * 0.4);
    presetn = 1;
    @(posedge core_clk);
    #(period * 0.3);
    core_rst_n = 1;
    model.core_release($realtime);
    sweep_first = model.edge_after($realtime) + 2;
    $display("%0t core reset released, sweep from edge %0d", $realtime, sweep_first);
    quiet_from = sweep_first + CLIENTS - 5;
    quiet_to = sweep_first + CLIENTS + 3;
    // records during the sweep are ignored and enable nothing
    repeat (40)
      send(make_record(4'($urandom_range(0, 1) ? MSG_SYNC : MSG_DELAY_RESP), 10, 16'($urandom), random64(),
                       random64(), random64()));
    while (core_edges < quiet_to + 2)
      @(posedge core_clk);
    repeat (4)
      @(posedge pclk);
  endtask

  // The reset clears every valid bit at once, so the enables of records
  // in flight fall with it.
  function automatic void forget_from(longint edge_index);
    longint key;
    while (marks.last(key) && key >= edge_index * KEY)
      marks.delete(key);
    while (profile_loads.last(key) && key >= edge_index)
      profile_loads.delete(key);
  endfunction

  // TRAFFIC

  function automatic pce_client client_at(int id, bit two_step, int profile);
    pce_client client = new(id);
    client.two_step = two_step;
    client.profile = 3'(profile);
    client.ppb = 4000 * id - 40000;
    client.offset = (id * 50 - 300) * NS;
    client.restart();
    clients[id] = client;
    return client;
  endfunction

  task automatic start_clients();
    logic [31:0] id;
    bit slverr;
    apb(0, REG_ID, '0, id, slverr);
    model.width = int'(id[7:0]);
    for (int p = PROFILES - 1; p >= 0; p--) begin
      write_reg(REG_PROFILE0 + 8 * p, p[0] ? {16'h1F7F, 16'h5FFF} : {16'h2EFF, 16'h7FFF});
      write_reg(REG_PROFILE0 + 8 * p + 4, p[0] ? {12'h0, 4'd2, 16'h07FF} : {12'h0, 4'd3, 16'h03FF});
    end
    for (int id = 10; id < 14; id++)
      configure(client_at(id, id % 2, id % 2));
  endtask

  // Whole exchanges of three clients interleaved, with stamps in random
  // order, drops of every kind, and records of a disabled client.
  task automatic mixed_traffic(int rounds, bit dense);
    logic [223:0] pending[$];
    for (int round = 0; round < rounds; round++) begin
      for (int id = 10; id < 13; id++) begin
        logic [223:0] records[$];
        records.push_back(clients[id].sync());
        clients[id].stamps(records);
        case ($urandom_range(0, 7))
          0: records.delete($urandom_range(1, records.size() - 1));
          1: records.push_back(records[records.size() - 1]);
          2: begin
            logic [223:0] wrong = records[1];
            wrong[29:14] = wrong[29:14] + 16'd3;
            records.insert(1, wrong);
          end
          3: records.push_back(make_record(4'($urandom_range(2, 7)), id, 16'($urandom), random64(), random64(),
                                           random64()));
          default: ;
        endcase
        foreach (records[i])
          pending.push_back(records[i]);
      end
      pending.push_back(make_record(MSG_SYNC, 14, 16'($urandom), random64(), random64(), random64()));
      foreach (pending[i]) begin
        send(pending[i]);
        if (!dense && $urandom_range(0, 2) == 0) begin
          while (stim_q.size() > 0)
            @(posedge core_clk);
          gap($urandom_range(1, 6));
        end
      end
      pending.delete();
      if (!dense)
        wait_stim();
    end
    wait_stim();
  endtask

  // Register traffic beside the records: counter reads and clears, table
  // accesses to clients without records, and transfers with slverr.
  task automatic register_traffic();
    write_reg(REG_COUNTER0 + 4 * $urandom_range(0, COUNTERS - 1), $urandom);
    read_reg(REG_COUNTER0 + 4 * $urandom_range(0, COUNTERS - 1));
    write_reg(REG_TABLE_INDEX, 600 + $urandom_range(0, 7));
    read_reg(REG_TABLE_DATA);
    write_reg(REG_TABLE_DATA, {$urandom} & 32'hFFFF_FFFC);
    read_reg(REG_TABLE_INDEX);
    read_reg(REG_ID);
    write_reg(REG_PROFILE0 + 4 * $urandom_range(4, 15), $urandom);
    read_reg(REG_PROFILE0 + 4 * $urandom_range(0, 15));
    write_reg(12'h030, $urandom);
    write_reg(REG_ID, $urandom);
    read_reg(12'h800);
  endtask

  // A restart of client 12 consumed by its next record, a Sync or a stale
  // stamp, and a table access to another client whose carry edge falls
  // before, on or after the clear (shift 0 lands on it and waits).
  task automatic restart_traffic(int shift);
    logic [31:0] rdata;
    bit slverr;
    realtime decided;
    longint take_edge;
    bit access_done = 0;
    clients[12].restart();
    configure(clients[12]);
    write_reg(REG_TABLE_INDEX, 601);
    while ($realtime < apb_last_finish + 8 * pclk_period)
      @(posedge pclk);
    decided = $realtime + 2 * pclk_period;
    take_edge = model.edge_after(decided) + 3 - 4 + shift;
    fork
      begin
        longint first;
        @(posedge pclk);
        first = model.edge_after($realtime + pclk_period) + 3;
        apb(shift[0], REG_TABLE_DATA, {$urandom} & 32'hFFFF_FFFC, rdata, slverr);
        if ((model.write_edge(first) != first) != (shift == 0))
          fail($sformatf("table access with shift %0d: carried at edge %0d, first possible %0d",
                         shift, model.write_edge(first), first));
        access_done = 1;
      end
    join_none
    do begin
      @(posedge core_clk);
      #(period / 10);
    end while (core_edges < take_edge - 1);
    if (core_edges != take_edge - 1)
      fail("restart record missed its edge");
    send(shift == 3 ? clients[12].egress() : clients[12].sync());
    wait (access_done);
    wait_stim();
    mixed_traffic(1, 0);
  endtask

  // SUSTAINED WORKLOAD

  // Every client on the load list runs whole exchanges, its stamps in
  // random order with 3% lost and 3% repeated, one record a cycle.
  function automatic logic [223:0] load_next();
    int           pick = load[$urandom_range(0, load.size() - 1)];
    pce_client    client = clients[pick];
    logic [223:0] records[$];
    logic [223:0] first;
    if (load_pending[pick].size() > 0)
      return load_pending[pick].pop_front();
    first = client.sync();
    client.stamps(records);
    for (int i = records.size() - 1; i > 0; i--) begin
      int j = $urandom_range(0, i);
      logic [223:0] swap = records[i];
      records[i] = records[j];
      records[j] = swap;
    end
    if ($urandom_range(0, 99) < 3)
      records.delete($urandom_range(0, records.size() - 1));
    if (records.size() > 0 && $urandom_range(0, 99) < 3) begin
      logic [223:0] copy = records[$urandom_range(0, records.size() - 1)];
      copy[221:30] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      records.insert($urandom_range(0, records.size()), copy);
    end
    load_pending[pick] = records;
    return first;
  endfunction

  // Sixty-four clients start with a restart, then the load runs with
  // register traffic beside it. Profiles 4 to 7, which no loaded client
  // uses, are the only ones written.
  task automatic workload(int cycles);
    longint last_edge;
    for (int i = 0; i < 64; i++) begin
      pce_client client = client_at(16 * i + i % 16, 1'($urandom_range(0, 1)), i % 4);
      client.ppb = int'($urandom_range(0, 100000)) - 50000;
      client.offset = (int'($urandom_range(0, 2000)) - 1000) * NS;
      client.delay = $urandom_range(1, 20) * US;
      client.sync_correction = $urandom_range(0, 20000) * NS / 1000;
      client.follow_correction = $urandom_range(0, 5000) * NS / 1000;
      client.resp_correction = $urandom_range(0, 20000) * NS / 1000;
      configure(client);
      load.push_back(client.id);
    end
    wait_stim();

    last_edge = core_edges + cycles;
    force_to = core_edges + cycles / 4 + 100;
    force_from = core_edges + cycles / 4;
    load_on = 1;
    while (core_edges + 60 < last_edge) begin
      int pick = load[$urandom_range(0, load.size() - 1)];
      case ($urandom_range(0, 5))
        0: read_reg(REG_COUNTER0 + 4 * $urandom_range(0, COUNTERS - 1));
        1: begin
          write_reg(REG_TABLE_INDEX, pick);
          read_reg(REG_TABLE_DATA);
          write_reg(REG_TABLE_DATA, clients[pick].config_word());
        end
        2: begin
          write_reg(REG_TABLE_INDEX, 600 + $urandom_range(0, 7));
          write_reg(REG_TABLE_DATA, {$urandom} & 32'hFFFF_FFFC);
          read_reg(REG_TABLE_DATA);
        end
        3: read_reg(REG_PROFILE0 + 4 * $urandom_range(0, 15));
        4: write_reg(REG_PROFILE0 + 8 * $urandom_range(4, 7) + 4 * $urandom_range(0, 1), $urandom);
        default: write_reg(REG_COUNTER0 + 4 * $urandom_range(0, COUNTERS - 1), $urandom);
      endcase
    end
    while (core_edges < last_edge)
      @(posedge core_clk);
    load_on = 0;
    gap(20);
  endtask

  // Gate-on cycles of the workload's records by gate group and by what the
  // record is at S3. The last column is what the group would take with
  // every gate on the valid bit.
  function automatic void gate_on_table();
    int    records = 0;
    string line;
    foreach (load_records[kind])
      records += load_records[kind];
    if (records == 0)
      return;
    line = $sformatf("power: workload records %0d:", records);
    foreach (load_records[kind])
      line = {line, $sformatf(" %s %0d", kind_label[kind], load_records[kind])};
    $display("%s", line);
    line = $sformatf("power: %-32s %5s", "gate-on cycles", "gates");
    foreach (kind_label[kind])
      line = {line, $sformatf(" %10s", kind_label[kind])};
    $display("%s %10s %12s", line, "total", "every record");
    foreach (group_label[group]) begin
      longint total = 0;
      line = $sformatf("power: %-32s %5d", group_label[group], group_gates[group]);
      foreach (kind_label[kind]) begin
        line = {line, $sformatf(" %10d", gate_on[group][kind])};
        total += gate_on[group][kind];
      end
      $display("%s %10d %12d", line, total, longint'(records) * group_gates[group]);
    end
  endfunction

  // Every rule must have been required high somewhere in a whole run.
  function automatic void finish_run(bit whole = 0);
    int total;
    $display("power: %0d probes, %0d results, %0d restarts consumed, %0d enable faults", probes, results, consumed, faults);
    gate_on_table();
    foreach (faults_of[name])
      $display("enable faults: %0d in %s", faults_of[name], name);
    for (int rule = 1; rule < RULES && whole; rule++)
      if (probes_per_rule[rule] > 0 && enabled_edges[rule] == 0)
        fail($sformatf("the enable rule of %s was never required high", rule_example[rule]));
    total = errors + faults + (model == null ? 0 : model.errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endfunction

  // Two threads are joined by a flag rather than by fork and join, which
  // the simulator's C++ output splits apart in a long initial block.
  task automatic run_traffic();
    bit side_done;
    start_clients();
    mixed_traffic(6, 0);
    register_traffic();
    mixed_traffic(10, 1);
    workload(4000);
    for (int shift = 0; shift < 4; shift++)
      restart_traffic(shift);
    side_done = 0;
    fork
      begin
        register_traffic();
        side_done = 1;
      end
    join_none
    mixed_traffic(12, 1);
    wait (side_done);

    // a core reset in traffic, and the sweep again
    side_done = 0;
    fork
      begin
        gap(30);
        core_reset();
        side_done = 1;
      end
    join_none
    mixed_traffic(4, 1);
    wait (side_done);
    start_clients();
    mixed_traffic(6, 0);
    register_traffic();
    gap(40);
  endtask

  // MAIN

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    pclk_period = 2 * period;
    force_gate = "";
    force_level = -1;
    if ($value$plusargs("force_high=%s", force_gate))
      force_level = 1;
    else if ($value$plusargs("force_low=%s", force_gate))
      force_level = 0;
    force_from = 0;
    force_to = 0;
    load_on = 0;
    ing_load = 0;
    void'($urandom(seed));
    core_edges = 0;
    judging = 0;
    results = 0;
    consumed = 0;
    sweep_first = -100000;
    quiet_from = -1;
    quiet_to = -1;
    apb_last_finish = -1.0e9;
    core_rst_n = 1;
    presetn = 1;
    ing_valid = 0;
    ing_record = '0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    model = new(40, period, pclk_period);
    start_clocks();

    // the engine runs from its power-up state before the first reset, and
    // nothing is judged until the reset has acted
    repeat (8) begin
      @(posedge core_clk);
      ing_valid = 1'($urandom);
    end
    core_reset();
    run_traffic();
    finish_run(1);
  end

  initial begin
    #(1ms);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
