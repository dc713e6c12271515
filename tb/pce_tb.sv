module pce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pce_ref_pkg::*;
  import pce_traffic_pkg::*;

  // RUN OPTIONS

  string test_name;
  int    seed;
  real   period;
  real   pclk_period;
  real   pclk_phase;
  int    pclk_drift;
  int    trace_client;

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
    bit           valid;
    bit           fill;
    int           line;
    logic [223:0] record;
  } slot_t;

  typedef struct {
    logic [223:0] record;
    longint       edge_index;
    realtime      taken;
  } taken_t;

  typedef struct {
    longint       due;
    longint       edge_index;
    logic [159:0] data;
  } expect_t;

  pce_model  model;
  pce_client clients[CLIENTS];

  slot_t   stim_q[$];
  taken_t  taken_q[$];
  expect_t dreq_q[$];
  expect_t res_q[$];

  longint  core_edges;
  int      errors;
  bit      judging;
  bit      fill_on;
  bit      hold_after_sweep;
  bit      warm_up;
  int      load[$];
  logic [223:0] load_pending[CLIENTS][$];
  int      lose_percent;
  int      duplicate_percent;
  bit      syncs_only;
  int      sync_turn;

  // port activity seen by the monitor
  bit           dreq_held;
  bit           res_held;
  logic [47:0]  dreq_last;
  logic [159:0] res_last;
  int           desc_count[CLIENTS];
  logic [47:0]  last_desc[CLIENTS];
  int           res_count[CLIENTS];
  logic [159:0] last_res[CLIENTS];
  int           status_seen[6];
  int           dreq_latency_max;
  int           res_latency_max;
  int           dreq_total;
  int           res_total;
  int           watch_client;
  logic [15:0]  watch_log[$];

  // model run: stimulus lines and the expected outputs from the file
  longint  line_edge[int];
  expect_t file_dreq_q[$];
  expect_t file_res_q[$];
  bit      file_check;

  // APB master
  bit      apb_busy;
  int      presetn_cuts;
  int      core_cuts;
  int      apb_max_waits;
  int      apb_transfers;
  event    apb_setup_event;
  realtime apb_last_finish;
  realtime pclk_rise[$];        // time of every pclk rising edge
  realtime presetn_rise;
  bit      first_after_presetn;
  int      first_checked;
  int      idle_checked;

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    check_limit();
  endfunction

  // A broken design stops the run early, which keeps mutant runs short.
  function automatic void check_limit();
    if (errors + (model == null ? 0 : model.errors) >= 25)
      finish_run();
  endfunction

  function automatic void finish_run();
    int total = errors + (model == null ? 0 : model.errors);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", total, test_name);
    end
    $finish;
  endfunction

  // CLOCKS

  task automatic start_clocks();
    fork
      forever begin
        #(period / 2) core_clk = 1;
        #(period / 2) core_clk = 0;
      end
      begin
        real half;
        #(pclk_phase);
        forever begin
          half = pclk_period / 2;
          if (pclk_drift != 0)
            half = half + 0.001 * (real'($urandom_range(0, 400)) - 200.0);
          #(half);
          pclk_rise.push_back($realtime);
          pclk = 1;
          #(half) pclk = 0;
        end
      end
    join_none
  endtask

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(posedge presetn) begin
    presetn_rise = $realtime;
    first_after_presetn = 1;
  end

  // Index in pclk_rise of the first edge after a time.
  function automatic int pclk_edge_after(realtime at);
    for (int i = pclk_rise.size() - 1; i >= 0; i--)
      if (pclk_rise[i] <= at)
        return i + 1;
    return 0;
  endfunction

  function automatic realtime core_edge_time(longint edge_index);
    return (real'(edge_index) - 0.5) * period;
  endfunction

  // INGRESS DRIVER

  // The load mix: every client on the load list runs whole exchanges, with
  // stamps in random order and an optional share of lost or repeated ones.
  function automatic logic [223:0] load_next();
    int pick;
    pce_client client;
    logic [223:0] records[$];
    logic [223:0] first;
    if (syncs_only) begin
      client = clients[load[sync_turn % load.size()]];
      sync_turn++;
      return client.sync();
    end
    pick = load[$urandom_range(0, load.size() - 1)];
    client = clients[pick];
    if (load_pending[pick].size() > 0)
      return load_pending[pick].pop_front();
    first = client.sync();
    records.delete();
    client.stamps(records);
    for (int i = records.size() - 1; i > 0; i--) begin
      int j = $urandom_range(0, i);
      logic [223:0] swap = records[i];
      records[i] = records[j];
      records[j] = swap;
    end
    if (records.size() > 0 && $urandom_range(0, 99) < lose_percent)
      records.delete($urandom_range(0, records.size() - 1));
    if (records.size() > 0 && $urandom_range(0, 99) < duplicate_percent) begin
      logic [223:0] copy = records[$urandom_range(0, records.size() - 1)];
      copy[221:30] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      records.insert($urandom_range(0, records.size()), copy);
    end
    load_pending[pick] = records;
    return first;
  endfunction

  // Records are driven a fifth of a period after the edge. The cycles
  // around the end of a sweep are kept empty, because the exact edge at
  // which records start to count is not stated.
  always @(posedge core_clk) begin
    slot_t slot;
    realtime next_edge;
    #(period / 5);
    next_edge = $realtime - period / 5 + period;
    scan_in = 8'($urandom);
    slot = '{valid: 0, fill: fill_on, line: -1, record: '0};
    if (stim_q.size() > 0)
      slot = stim_q.pop_front();
    if (warm_up)
      slot = '{valid: 1'($urandom), fill: 0, line: -1, record: {$urandom, $urandom, $urandom, $urandom,
                                                               $urandom, $urandom, $urandom}};
    else if (model != null && next_edge > model.up_at - 4 * period
        && (next_edge < model.up_at + 3 * period || hold_after_sweep))
      slot.valid = 0;
    else if (slot.fill && !slot.valid && load.size() > 0) begin
      slot.valid = 1;
      slot.record = load_next();
    end
    ing_valid = slot.valid;
    ing_record = slot.valid ? slot.record : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (slot.line >= 0)
      line_edge[slot.line] = core_edges + 1;
  end

  // MONITOR

  // Everything is sampled at the falling edge and stands for the next
  // rising edge: records taken there, and outputs sampled there.
  always @(negedge core_clk)
    if (model != null)
      monitor();

  function automatic void monitor();
    longint  now = core_edges + 1;
    realtime at = $realtime + period / 2;
    outputs_t out;

    if (core_rst_n === 1'b1 && ing_valid === 1'b1 && model.core_ready(at))
      taken_q.push_back('{record: ing_record, edge_index: now, taken: at});

    while (taken_q.size() > 0 && taken_q[0].edge_index + 6 <= now) begin
      taken_t entry = taken_q.pop_front();
      out = model.process(entry.record, entry.edge_index, entry.taken, dreq_valid, dreq_desc);
      if (out.valid)
        dreq_q.push_back('{due: entry.edge_index + 6, edge_index: entry.edge_index, data: 160'(out.desc)});
      if (out.res_valid)
        res_q.push_back('{due: entry.edge_index + 15, edge_index: entry.edge_index, data: out.res});
    end
    model.settle(at - 6 * period);
    check_limit();

    if (!judging)
      return;
    check_dreq(now);
    check_res(now);
    if (file_check)
      check_file(now);
  endfunction

  function automatic void check_dreq(longint now);
    if (dreq_valid === 1'b1) begin
      int latency;
      int client = int'(dreq_desc[9:0]);
      if (dreq_q.size() == 0) begin
        fail($sformatf("descriptor %012h at edge %0d with none expected", dreq_desc, now));
        return;
      end
      latency = int'(now - dreq_q[0].edge_index);
      if (dreq_desc !== dreq_q[0].data[47:0])
        fail($sformatf("descriptor at edge %0d: got %012h, expected %012h from the record of edge %0d",
                       now, dreq_desc, dreq_q[0].data[47:0], dreq_q[0].edge_index));
      else if (latency != 6)
        fail($sformatf("descriptor %012h came %0d edges after its record, expected 6", dreq_desc, latency));
      dreq_latency_max = latency > dreq_latency_max ? latency : dreq_latency_max;
      void'(dreq_q.pop_front());
      dreq_held = 1;
      dreq_last = dreq_desc;
      desc_count[client]++;
      last_desc[client] = dreq_desc;
      if (client == watch_client)
        watch_log.push_back(dreq_desc[29:14]);
      dreq_total++;
    end else begin
      if (dreq_valid !== 1'b0)
        fail("dreq_valid unknown");
      if (dreq_held && dreq_desc !== dreq_last)
        fail($sformatf("dreq_desc changed to %012h with dreq_valid low", dreq_desc));
      if (dreq_q.size() > 0 && dreq_q[0].due + 2 < now) begin
        fail($sformatf("no descriptor for the record of edge %0d, expected %012h at edge %0d",
                       dreq_q[0].edge_index, dreq_q[0].data[47:0], dreq_q[0].due));
        void'(dreq_q.pop_front());
      end
    end
  endfunction

  function automatic void check_res(longint now);
    if (res_valid === 1'b1) begin
      int latency;
      int client = int'(res_data[9:0]);
      if (res_q.size() == 0) begin
        fail($sformatf("result %040h at edge %0d with none expected", res_data, now));
        return;
      end
      latency = int'(now - res_q[0].edge_index);
      if (res_data !== res_q[0].data)
        fail($sformatf("result at edge %0d, record of edge %0d, client %0d:\n  got      %s\n  expected %s",
                       now, res_q[0].edge_index, res_q[0].data[9:0], show_result(res_data),
                       show_result(res_q[0].data)));
      else if (latency != 15)
        fail($sformatf("result of client %0d came %0d edges after its record, expected 15", client, latency));
      res_latency_max = latency > res_latency_max ? latency : res_latency_max;
      void'(res_q.pop_front());
      res_held = 1;
      res_last = res_data;
      res_count[client]++;
      last_res[client] = res_data;
      if (client == trace_client)
        $display("%0t %s", $realtime, show_result(res_data));
      res_total++;
      for (int i = 0; i < 6; i++)
        if (res_data[154 + i])
          status_seen[i]++;
    end else begin
      if (res_valid !== 1'b0)
        fail("res_valid unknown");
      if (res_held && res_data !== res_last)
        fail("res_data changed with res_valid low");
      if (res_q.size() > 0 && res_q[0].due + 2 < now) begin
        fail($sformatf("no result for the record of edge %0d, client %0d, expected at edge %0d: %s",
                       res_q[0].edge_index, res_q[0].data[9:0], res_q[0].due, show_result(res_q[0].data)));
        void'(res_q.pop_front());
      end
    end
  endfunction

  function automatic string show_result(logic [159:0] data);
    return $sformatf("client %0d offset %0d delay %0d freq %0d status %06b", data[9:0],
                     $signed(data[73:10]), $signed(data[113:74]), $signed(data[153:114]), data[159:154]);
  endfunction

  // MODEL RUN CHECKS

  function automatic void check_file(longint now);
    if (dreq_valid === 1'b1) begin
      if (file_dreq_q.size() == 0)
        fail($sformatf("model file: descriptor %012h at edge %0d beyond the file", dreq_desc, now));
      else begin
        expect_t entry = file_dreq_q.pop_front();
        longint due = line_edge.exists(int'(entry.edge_index)) ? line_edge[int'(entry.edge_index)] + 6 : -1;
        if (dreq_desc !== entry.data[47:0] || due != now)
          fail($sformatf("model file: descriptor at edge %0d is %012h, file has %012h for line %0d due at edge %0d",
                         now, dreq_desc, entry.data[47:0], entry.edge_index, due));
      end
    end
    if (res_valid === 1'b1) begin
      if (file_res_q.size() == 0)
        fail($sformatf("model file: result at edge %0d beyond the file", now));
      else begin
        expect_t entry = file_res_q.pop_front();
        longint due = line_edge.exists(int'(entry.edge_index)) ? line_edge[int'(entry.edge_index)] + 15 : -1;
        if (res_data !== entry.data || due != now)
          fail($sformatf("model file: result at edge %0d, line %0d due at edge %0d:\n  got  %s\n  file %s",
                         now, entry.edge_index, due, show_result(res_data), show_result(entry.data)));
      end
    end
  endfunction

  // STIMULUS QUEUE

  task automatic send(logic [223:0] record);
    stim_q.push_back('{valid: 1, fill: 0, line: -1, record: record});
  endtask

  task automatic fill(int cycles);
    repeat (cycles)
      stim_q.push_back('{valid: 0, fill: 1, line: -1, record: '0});
  endtask

  task automatic wait_stim();
    while (stim_q.size() > 0)
      @(posedge core_clk);
  endtask

  // Waits until every record sent so far has reached the outputs.
  task automatic drain();
    wait_stim();
    repeat (20)
      @(posedge core_clk);
    while (taken_q.size() > 0 || dreq_q.size() > 0 || res_q.size() > 0)
      @(posedge core_clk);
  endtask

  // PLANNED TIMELINES

  // Directed records are planned per client at fixed offsets and packed
  // into one timeline, so that other clients fill the cycles between
  // records of one client.
  slot_t plan[$];
  int    plan_free[CLIENTS];

  function automatic bit plan_busy(int slot);
    return slot < plan.size() && plan[slot].valid;
  endfunction

  function automatic int plan_episode(int client, int offsets[$], logic [223:0] records[$], int after = 1);
    int base = plan_free[client];
    bit clash;
    do begin
      clash = 0;
      foreach (offsets[i])
        if (plan_busy(base + offsets[i]))
          clash = 1;
      if (clash)
        base++;
    end while (clash);
    foreach (offsets[i]) begin
      while (plan.size() <= base + offsets[i])
        plan.push_back('{valid: 0, fill: 0, line: -1, record: '0});
      plan[base + offsets[i]].valid = 1;
      plan[base + offsets[i]].record = records[i];
    end
    plan_free[client] = base + offsets[offsets.size() - 1] + after;
    return base;
  endfunction

  // Places records one after another with random spacing.
  function automatic void plan_sequence(int client, logic [223:0] records[$], int spacing = 4, int after = 1);
    int offsets[$];
    int at = 0;
    foreach (records[i]) begin
      offsets.push_back(at);
      at += $urandom_range(1, spacing);
    end
    void'(plan_episode(client, offsets, records, after));
  endfunction

  task automatic plan_run(bit with_fill);
    foreach (plan[i]) begin
      slot_t slot = plan[i];
      slot.fill = with_fill;
      stim_q.push_back(slot);
    end
    plan.delete();
    foreach (plan_free[i])
      plan_free[i] = 0;
  endtask

  // APB MASTER

  // One APB3 transfer. Signals change a tenth of a period after the
  // rising edge and outputs are sampled at the falling edge. With
  // start_now the setup phase is driven at once, so that it is sampled
  // at the next edge.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit slverr, output bit aborted,
                     input bit start_now = 0);
    int handle;
    int waits;
    int presetn_seen;
    int core_seen;
    bit ready;
    bit first;
    bit idle;
    int sample_edge;
    int decide_edge;
    int rise_edge;
    realtime start;
    realtime finish;
    realtime decided;
    while (apb_busy || presetn !== 1'b1)
      @(posedge pclk);
    apb_busy = 1;
    if (!start_now) begin
      @(posedge pclk);
      #(pclk_period / 10);
    end
    presetn_seen = presetn_cuts;
    core_seen = core_cuts;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : $urandom;
    @(posedge pclk);
    start = $realtime;
    ->apb_setup_event;

    // The slave decides at the edge that samples the setup, once it has
    // been idle long enough for the last handshake to return, and after
    // presetn no earlier than p5, or p3 with test_mode high.
    sample_edge = pclk_rise.size() - 1;
    first = first_after_presetn;
    first_after_presetn = 0;
    idle = start - apb_last_finish >= 6 * pclk_period;
    decide_edge = sample_edge;
    if (first) begin
      int earliest = pclk_edge_after(presetn_rise) + (test_mode ? 2 : 4);
      decide_edge = earliest > sample_edge ? earliest : sample_edge;
    end
    decided = -1.0;
    if (decide_edge == sample_edge && (idle || first))
      decided = start;
    else if (first && pclk_drift == 0)
      decided = start + (decide_edge - sample_edge) * pclk_period;
    handle = model.apb_begin(write, addr, wdata, start, decided);
    #(pclk_period / 10);
    if (presetn_cuts == presetn_seen)
      apb_enable = 1;
    waits = 0;
    aborted = 0;
    ready = 0;
    rdata = '0;
    slverr = 0;
    forever begin
      @(negedge pclk);
      ready = apb_ready;
      rdata = apb_rdata;
      slverr = apb_slverr;
      rise_edge = pclk_rise.size() - 1;
      @(posedge pclk);
      if (presetn_cuts != presetn_seen) begin
        aborted = 1;
        break;
      end
      if (ready)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB %s 0x%03h never ended", direction(write), addr));
        aborted = 1;
        break;
      end
    end
    finish = $realtime;
    #(pclk_period / 10);
    if (presetn_cuts == presetn_seen) begin
      apb_sel = 0;
      apb_enable = 0;
      apb_addr = 12'($urandom);
      apb_wdata = $urandom;
    end
    model.apb_end(handle, finish, slverr, rdata, aborted);
    if ((first || idle) && !aborted && presetn_cuts == presetn_seen && core_cuts == core_seen)
      check_ready_edge(write, addr, decide_edge, rise_edge, slverr, first);
    apb_last_finish = finish;
    check_limit();
    apb_transfers++;
    if (!aborted && core_cuts == core_seen && model.apb_steady(start, finish)) begin
      if (waits > 10)
        fail($sformatf("APB %s 0x%03h took %0d wait cycles, the bound is 10", direction(write), addr, waits));
      apb_max_waits = waits > apb_max_waits ? waits : apb_max_waits;
    end
    apb_busy = 0;
  endtask

  // A transfer from an idle slave, or the first after presetn: at the
  // decision edge D the slave either ends the transfer at once (core not
  // ready), or raises its request. The core acknowledges 3 core edges
  // after the first core edge past D, 5 for a table read, plus one for
  // each edge that a table access waits for a clear, and apb_ready rises
  // at the second pclk edge after the first pclk edge that follows the
  // acknowledge.
  task automatic check_ready_edge(bit write, logic [11:0] addr, int decide_edge, int rise_edge, bit slverr, bit first);
    realtime decided = pclk_rise[decide_edge];
    logic [11:0] word = {addr[11:2], 2'b00};
    int expected;
    int p1 = first ? pclk_edge_after(presetn_rise) : decide_edge;
    string what = first ? $sformatf("first APB %s 0x%03h after presetn (test_mode %0b)", direction(write), addr, test_mode)
                        : $sformatf("APB %s 0x%03h from an idle slave", direction(write), addr);
    if (decided > model.down_at + 4 * pclk_period && decided < model.up_at) begin
      expected = decide_edge;
      if (!slverr)
        fail($sformatf("%s with the core in reset: no slverr", what));
    end else if (decided > model.up_at + 4 * pclk_period) begin
      longint acknowledge = model.edge_after(decided) + 3;
      if (word == REG_TABLE_DATA)
        acknowledge = model.write_edge(acknowledge) + (write ? 0 : 2);
      expected = pclk_edge_after(core_edge_time(acknowledge)) + 2;
    end else begin
      return;
    end
    if (first)
      first_checked++;
    else
      idle_checked++;
    if (rise_edge != expected)
      fail($sformatf("%s: apb_ready rose at p%0d, expected p%0d (decision at p%0d)", what, rise_edge - p1 + 1,
                     expected - p1 + 1, decide_edge - p1 + 1));
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    apb(1, addr, data, rdata, slverr, aborted);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb(0, addr, '0, data, slverr, aborted);
  endtask

  task automatic configure(pce_client client);
    write_reg(REG_TABLE_INDEX, client.id);
    write_reg(REG_TABLE_DATA, client.config_word());
    client.restart_request = 0;
  endtask

  task automatic set_profile(int profile, int kp, int ki, int threshold, int shift);
    write_reg(REG_PROFILE0 + 8 * profile, {16'(ki), 16'(kp)});
    write_reg(REG_PROFILE0 + 8 * profile + 4, {12'($urandom), 4'(shift), 16'(threshold)});
  endtask

  // Reads a counter with the core quiet and checks it against the test's
  // own tally as well as the model.
  task automatic expect_counter(int counter, int expected);
    logic [31:0] value;
    read_reg(REG_COUNTER0 + 4 * counter, value);
    if (value != expected)
      fail($sformatf("counter 0x%03h reads %0d, the test expects %0d", REG_COUNTER0 + 4 * counter, value, expected));
  endtask

  task automatic read_all_counters();
    logic [31:0] value;
    for (int k = 0; k < COUNTERS; k++)
      read_reg(REG_COUNTER0 + 4 * k, value);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    read_reg(REG_ID, value);
    read_reg(REG_TABLE_INDEX, value);
    read_reg(REG_TABLE_DATA, value);
    read_all_counters();
    for (int k = 0; k < 2 * PROFILES; k++)
      read_reg(REG_PROFILE0 + 4 * k, value);
  endtask

  task automatic clear_all_counters();
    for (int k = 0; k < COUNTERS; k++)
      write_reg(REG_COUNTER0 + 4 * k, $urandom);
  endtask

  // RESETS

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_cuts++;
    model.core_reset($realtime);
    taken_q.delete();
    dreq_q.delete();
    res_q.delete();
    dreq_held = 0;
    res_held = 0;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    model.core_release($realtime);
  endtask

  // The master drops the transfer and leaves a write to profile 6 on the
  // bus. The core side may still complete the transfer that it saw, with
  // that transfer's address and data, and nothing else may change.
  task automatic assert_presetn();
    presetn = 0;
    presetn_cuts++;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 1;
    apb_addr = REG_PROFILE0 + 8 * 6 + 4 * $urandom_range(0, 1);
    apb_wdata = $urandom;
  endtask

  task automatic wait_core_up();
    while ($realtime <= model.up_at + 2 * period)
      @(posedge core_clk);
  endtask

  // START-UP

  task automatic start_up();
    logic [31:0] id;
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

    // The design runs from its power-up state, with random records, before
    // the first resets, so that they must clear a running design and not
    // only its initial values. Nothing is judged until the reset has acted.
    warm_up = 1;
    repeat (12)
      @(posedge core_clk);
    warm_up = 0;
    #(period * 0.3);
    assert_core_reset();
    assert_presetn();
    repeat (2)
      @(posedge core_clk);
    judging = 1;
    repeat (4)
      @(posedge pclk);
    #(pclk_period * 0.37);
    presetn = 1;
    @(posedge core_clk);
    #(period * 0.3);
    release_core_reset();
    wait_core_up();
    read_reg(REG_ID, id);
    if (id[31:16] != 16'h5043 || id[7:0] < 24 || id[7:0] > 40)
      fail($sformatf("ID register reads %08h", id));
    else
      model.width = int'(id[7:0]);
  endtask

  // SCENARIO HELPERS

  function automatic pce_client client_at(int id, bit two_step, int profile);
    pce_client client = new(id);
    client.two_step = two_step;
    client.profile = 3'(profile);
    client.restart();
    clients[id] = client;
    return client;
  endfunction

  // Gains that lock a client with Syncs about 62.5 ms apart:
  // a proportional gain of one half and an integral gain near 0.1 per
  // interval. The low bits of every gain and threshold are ones, so that
  // a profile select that loses or adds a single bit changes the results.
  task automatic default_profiles();
    set_profile(0, 16'h7FFF, 16'h2EFF, 16'h03FF, 3);
    set_profile(1, 16'h5FFF, 16'h1F7F, 16'h07FF, 2);
    set_profile(2, 16'h9FFF, 16'h3FFF, 16'h01FF, 4);
    set_profile(3, 16'h3FFF, 16'h0FFF, 16'hFFFF, 0);
  endtask

  // A whole exchange. With spread set, the stamps come 8 or more cycles
  // after their Sync, as they always do on a real link; a completion
  // closer to its Sync converts with the anchor of the exchange before.
  function automatic void plan_exchange(pce_client client, int spacing = 4, int after = 1, bit spread = 0);
    logic [223:0] records[$];
    int offsets[$];
    int at = 0;
    records.push_back(client.sync());
    client.stamps(records);
    foreach (records[i]) begin
      offsets.push_back(at);
      at += spread && i == 0 ? $urandom_range(7, 10) : $urandom_range(1, spacing);
    end
    void'(plan_episode(client.id, offsets, records, after));
  endfunction

  task automatic require(bit condition, string message);
    if (!condition)
      fail($sformatf("scenario did not reach its case: %s", message));
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    logic [31:0] rx_first;
    logic [31:0] rx_last;
    logic [31:0] value;
    int cycles = 4000;
    int served;
    real throughput;

    default_profiles();
    for (int i = 0; i < 64; i++) begin
      pce_client client = client_at(16 * i + (i % 16), $urandom_range(0, 1), i % 4);
      client.ppb = $urandom_range(0, 100000) - 50000;
      client.offset = ($urandom_range(0, 2000) - 1000) * NS;
      client.delay = $urandom_range(1, 20) * US;
      client.sync_correction = $urandom_range(0, 20000) * NS / 1000;
      client.follow_correction = $urandom_range(0, 5000) * NS / 1000;
      client.resp_correction = $urandom_range(0, 20000) * NS / 1000;
      configure(client);
      load.push_back(client.id);
    end
    lose_percent = 3;
    duplicate_percent = 3;
    read_reg(REG_COUNTER0 + 4 * CNT_RX, rx_first);

    fill(cycles);
    served = 0;
    fork
      wait_stim();
      while (stim_q.size() > 50) begin
        int pick = load[$urandom_range(0, load.size() - 1)];
        case ($urandom_range(0, 5))
          0: read_reg(REG_COUNTER0 + 4 * $urandom_range(0, COUNTERS - 1), value);
          1: begin
            write_reg(REG_TABLE_INDEX, pick);
            read_reg(REG_TABLE_DATA, value);
            write_reg(REG_TABLE_DATA, clients[pick].config_word());
          end
          2: begin
            int row = $urandom_range(0, 63);
            write_reg(REG_TABLE_INDEX, 16 * row + (row % 16 + 1) % 16);
            write_reg(REG_TABLE_DATA, {$urandom} & 32'hFFFF_FFFE);
            read_reg(REG_TABLE_DATA, value);
          end
          3: read_reg(REG_PROFILE0 + 4 * $urandom_range(0, 15), value);
          4: begin
            write_reg(REG_PROFILE0 + 8 * $urandom_range(4, 7) + 4 * $urandom_range(0, 1), $urandom);
            read_reg(REG_ID, value);
          end
          default: read_reg(REG_TABLE_INDEX, value);
        endcase
        served++;
      end
    join
    fill_on = 0;
    drain();
    read_reg(REG_COUNTER0 + 4 * CNT_RX, rx_last);
    read_all_counters();

    throughput = real'(rx_last - rx_first) * 1000.0 / (cycles * period);
    require(rx_last - rx_first == cycles, "every workload cycle carried a counted record");
    require(res_total > cycles / 8, "exchanges completed under load");
    require(served > 20, "APB accesses under load");
    $display("workload: %0d records, %0d descriptors, %0d results, %0d APB transfers, most wait cycles %0d",
             rx_last - rx_first, dreq_total, res_total, apb_transfers, apb_max_waits);
    $display("FIGURE throughput_mrps %0.1f", throughput);
    $display("FIGURE dreq_latency_cycles %0d", dreq_latency_max);
    $display("FIGURE result_latency_cycles %0d", res_latency_max);
  endtask

  // TEST: EXCHANGES

  task automatic test_exchanges();
    pce_client locked;
    pce_client corrected;
    pce_client far;
    pce_client far_out;
    pce_client wrapping;
    pce_client gap;
    pce_client lossy;
    pce_client saturating;
    pce_client long_path;
    pce_client negative;
    pce_client stretched;
    real phase_range_ns;
    real wrap_interval_ns;
    logic [223:0] records[$];

    default_profiles();
    // locked: the integrator must settle at the master's rate offset
    set_profile(4, 32768, 28000, 1000, 3);
    // wide threshold and the largest integral gain, for a master beyond
    // the rate word's range
    set_profile(5, 32768, 65535, 65535, 1);

    locked = client_at(1, 0, 4);
    locked.ppb = 10000;
    locked.offset = 300 * NS;
    locked.delay = 5 * US;

    corrected = client_at(2, 1, 0);
    corrected.ppb = -37000;
    corrected.offset = -150 * NS;
    corrected.delay = 10 * US;
    corrected.sync_correction = 30 * US;
    corrected.follow_correction = 2 * US;
    corrected.resp_correction = 7 * US;

    far = client_at(3, 1, 1);
    far.ppb = 3000;
    far.offset = 1500 * US;

    far_out = client_at(4, 0, 0);
    far_out.ppb = -8000;
    far_out.offset = -3700 * MS;

    // A client at 200 ppm starts near the edge of the phase range and
    // passes it after a few intervals. The interval keeps the drift per
    // interval below the step threshold, or the integrator would never
    // learn the rate, and the integral gain is scaled to the interval.
    phase_range_ns = (2.0 ** (63 - model.width)) / 256.0;
    wrap_interval_ns = phase_range_ns / 4.0 / 200.0e-6;
    if (wrap_interval_ns > 250.0e6)
      wrap_interval_ns = 250.0e6;
    begin
      real ki = 0.15 * (2.0 ** 43) / wrap_interval_ns;
      set_profile(6, 32768, ki > 65535.0 ? 65535 : ki < 1.0 ? 1 : int'(ki), 65535, 2);
    end
    wrapping = client_at(5, 1, 6);
    wrapping.ppb = 200000;
    wrapping.interval = longint'(wrap_interval_ns) * NS;
    wrapping.offset = longint'(0.45 * phase_range_ns) * NS;

    gap = client_at(6, 0, 0);
    gap.ppb = 12000;

    lossy = client_at(7, 1, 0);
    lossy.ppb = -5000;

    // The master runs 400 ppm fast, past the 244 ppm that the rate word
    // spans, so the integrator must stop at its limit. Syncs 10 ms apart
    // keep the drift per interval well inside the smallest phase range.
    saturating = client_at(8, 0, 5);
    saturating.ppb = 400000;
    saturating.interval = 10 * MS;
    saturating.offset = 60 * US;

    long_path = client_at(9, 1, 1);
    long_path.delay = 10 * MS;

    negative = client_at(10, 0, 0);
    negative.delay = 3 * US;

    stretched = client_at(11, 1, 0);
    stretched.ppb = 20000;

    for (int i = 1; i <= 11; i++)
      configure(clients[i]);

    fill_on = 0;
    for (int round = 0; round < 48; round++) begin
      plan_exchange(locked, 4, 1, 1);
      plan_exchange(corrected, 4, 1, 1);
      if (round < 30) begin
        plan_exchange(far, 4, 1, 1);
        plan_exchange(far_out, 4, 1, 1);
        plan_exchange(wrapping, 4, 1, 1);
      end
      if (round < 16) begin
        plan_exchange(saturating, 4, 1, 1);
        plan_exchange(long_path, 4, 1, 1);
      end
      // a Sync gap of five seconds
      if (round == 10)
        gap.next_sync = gap.next_sync + 64'(5 * SECOND);
      if (round < 24)
        plan_exchange(gap, 4, 1, 1);
      // the egress report of round 8 is lost, so the next Sync closes an
      // exchange without t3
      if (round < 20) begin
        records.delete();
        records.push_back(lossy.sync());
        lossy.stamps(records);
        if (round == 8)
          records.delete(2);
        plan_sequence(lossy.id, records);
      end
      // the master's Delay_Resp is early, so the measured delay is
      // negative and the filter input clamps to zero
      if (round < 12) begin
        records.delete();
        records.push_back(negative.sync());
        negative.stamps(records);
        if (round % 3 == 2)
          records[2][93:30] = records[2][93:30] - 64'(8 * US);
        plan_sequence(negative.id, records);
      end
      // an egress report ten hours after its Sync saturates the elapsed
      // time
      if (round < 6) begin
        if (round == 3)
          stretched.egress_gap = 10 * 3600 * SECOND;
        else
          stretched.egress_gap = 150 * US;
        plan_exchange(stretched, 4, 1, 1);
      end
    end
    plan_run(0);
    drain();
    expect_counter(CNT_MISSED, 1);
    read_all_counters();

    require(status_seen[0] > 0, "phase step");
    require(status_seen[1] > 0, "integrator saturation");
    require(status_seen[2] >= 11, "filter load");
    require(status_seen[3] > 0, "delay clamp");
    require(status_seen[5] > 0, "elapsed saturation");
    require(model.wraps_seen > 0, "phase wrap");
    require(res_count[5] >= 29, "wrapping client results");
    begin
      logic [63:0] offset = last_res[5][73:10];
      longint magnitude = $signed(offset) < 0 ? -$signed(offset) : $signed(offset);
      require(magnitude < 100 * NS, $sformatf("wrapping client within 100 ns (offset %0d)", $signed(offset)));
    end
    begin
      logic [63:0] offset = last_res[1][73:10];
      longint magnitude = $signed(offset) < 0 ? -$signed(offset) : $signed(offset);
      real expected_rate = 10.0e-6 * (2.0 ** (model.width + 11));
      real rate = real'($signed(last_res[1][153:114]));
      require(magnitude < 5 * NS, $sformatf("locked client within 5 ns (offset %0d)", $signed(offset)));
      require(rate > 0.98 * expected_rate && rate < 1.02 * expected_rate,
              $sformatf("locked client's rate word %0.0f near %0.0f", rate, expected_rate));
    end
  endtask

  // TEST: DISORDER

  task automatic test_disorder();
    pce_client client;
    logic [223:0] records[$];
    logic [223:0] copy;
    int seq_drops = 0;
    int dup_drops = 0;
    int type_drops = 0;
    int disabled_drops = 0;
    int missed = 0;
    int results = 0;
    logic [3:0] unknown[$] = '{4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF};

    default_profiles();
    for (int i = 20; i < 40; i++) begin
      client = client_at(i, i != 33, i % 3);
      client.ppb = 1000 * (i - 30);
      configure(client);
    end
    // never enabled
    client = new(40);
    clients[40] = client;
    fill_on = 0;

    // warm-up exchanges so that every client holds state
    for (int i = 20; i < 40; i++) begin
      plan_exchange(clients[i]);
      plan_exchange(clients[i]);
      results += 2;
    end

    // Follow_Up after Delay_Resp
    client = clients[20];
    records = '{client.sync(), client.delay_resp(), client.egress(), client.follow_up()};
    plan_sequence(20, records);
    results++;

    // egress report last
    client = clients[21];
    records = '{client.sync(), client.follow_up(), client.delay_resp(), client.egress()};
    plan_sequence(21, records);
    results++;

    // a repeated Follow_Up with another timestamp must not replace T1
    client = clients[22];
    records = '{client.sync(), client.follow_up()};
    copy = client.follow_up();
    copy[93:30] = copy[93:30] + 64'(777 * NS);
    records.push_back(copy);
    records.push_back(client.egress());
    records.push_back(client.delay_resp());
    plan_sequence(22, records);
    dup_drops++;
    results++;

    // repeated egress report and Delay_Resp, completion by Follow_Up
    client = clients[23];
    records = '{client.sync(), client.egress()};
    copy = client.egress();
    copy[221:158] = copy[221:158] + 64'(5 * US);
    records.push_back(copy);
    records.push_back(client.delay_resp());
    copy = client.delay_resp();
    copy[93:30] = copy[93:30] - 64'(3 * US);
    records.push_back(copy);
    records.push_back(client.follow_up());
    plan_sequence(23, records);
    dup_drops += 2;
    results++;

    // lost Follow_Up: the next Sync closes an exchange that holds t3
    client = clients[24];
    records = '{client.sync(), client.egress(), client.delay_resp()};
    plan_sequence(24, records);
    plan_exchange(client);
    results++;

    // lost Delay_Resp
    client = clients[25];
    records = '{client.sync(), client.follow_up(), client.egress()};
    plan_sequence(25, records);
    plan_exchange(client);
    results++;

    // wrong sequence IDs, then the right ones
    client = clients[26];
    records = '{client.sync()};
    copy = client.follow_up();
    copy[29:14] = copy[29:14] - 16'd1;
    records.push_back(copy);
    copy = client.egress();
    copy[29:14] = copy[29:14] + 16'd1;
    records.push_back(copy);
    copy = client.delay_resp();
    copy[29:14] = copy[29:14] - 16'd1;
    records.push_back(copy);
    client.stamps(records);
    plan_sequence(26, records);
    seq_drops += 3;
    results++;

    // stamps to a completed exchange
    client = clients[27];
    records = '{client.sync(), client.follow_up(), client.egress(), client.delay_resp()};
    records.push_back(client.delay_resp());
    records.push_back(client.follow_up());
    records.push_back(client.egress());
    plan_sequence(27, records);
    dup_drops += 3;
    results++;

    // stale stamps of the previous exchange after a new Sync
    client = clients[28];
    records = '{client.sync(), client.follow_up(), client.egress()};
    begin
      logic [223:0] stale_resp = client.delay_resp();
      logic [223:0] stale_follow = client.follow_up();
      records.push_back(client.sync());
      records.push_back(stale_resp);
      records.push_back(stale_follow);
    end
    client.stamps(records);
    plan_sequence(28, records);
    seq_drops += 2;
    results++;

    // unknown message types
    client = clients[29];
    foreach (unknown[i]) begin
      copy = make_record(unknown[i], 29, 16'($urandom), random64(), random64(), random64());
      records = '{copy};
      plan_sequence(29, records);
      type_drops++;
    end
    plan_exchange(client);
    results++;

    // a one-step client sent a Follow_Up
    client = clients[33];
    records = '{client.sync(), client.follow_up(), client.egress(), client.delay_resp()};
    plan_sequence(33, records);
    dup_drops++;
    results++;

    // a disabled client
    client = clients[40];
    records = '{client.sync(), client.follow_up(), client.egress(), client.delay_resp()};
    plan_sequence(40, records);
    disabled_drops += 4;

    // a Sync that closes an exchange without t3 is a missed interval
    client = clients[30];
    records = '{client.sync(), client.follow_up()};
    plan_sequence(30, records);
    plan_exchange(client);
    missed++;
    results++;

    // Delay_Req IDs past 4,096: each Sync closes an exchange without t3
    client = clients[32];
    records.delete();
    repeat (4100)
      records.push_back(client.sync());
    plan_sequence(32, records, 1);
    missed += 4099;
    records.delete();
    client.stamps(records);
    plan_sequence(32, records);
    results++;

    plan_run(0);
    drain();
    require(last_desc[32][29:14] > 16'd4096, "Delay_Req IDs past 4,096");

    // Delay_Req IDs through 65,535 and back to 0. The last exchanges put
    // their stamps 1 to 8 cycles behind the Sync, so that the high ID bits
    // pass every path of the sequence word from the Sync to its stamps.
    records.delete();
    repeat (65530 - int'(client.dreq_seq))
      records.push_back(client.sync());
    plan_sequence(32, records, 1);
    missed += records.size();
    for (int gap = 1; gap <= 8; gap++) begin
      int offsets[$] = '{0, gap, gap + 1, gap + 2};
      records = '{client.sync(), client.egress(), client.follow_up(), client.delay_resp()};
      void'(plan_episode(32, offsets, records, 1));
      results++;
    end
    plan_run(0);
    drain();
    require(desc_count[32] > 65536 && last_desc[32][29:14] < 16'd8, "Delay_Req IDs through 65,535");

    // a client with state stays as it is while disabled, and its open
    // exchange completes after it is enabled again
    client = clients[31];
    plan_exchange(client);
    results++;
    records = '{client.sync(), client.follow_up()};
    plan_sequence(31, records);
    plan_run(0);
    drain();
    records = '{client.egress(), client.delay_resp()};
    client.enabled = 0;
    configure(client);
    send(make_record(MSG_SYNC, 31, 16'($urandom), random64(), random64(), random64()));
    send(make_record(MSG_DELAY_REQ, 31, records[0][29:14], random64(), random64(), random64()));
    send(make_record(MSG_FOLLOW_UP, 31, client.exchange_sync_seq, random64(), random64(), random64()));
    send(make_record(MSG_DELAY_RESP, 31, records[0][29:14], random64(), random64(), random64()));
    disabled_drops += 4;
    drain();
    client.enabled = 1;
    configure(client);
    foreach (records[i])
      send(records[i]);
    results++;
    drain();

    expect_counter(CNT_SEQ, seq_drops);
    expect_counter(CNT_DUP, dup_drops);
    expect_counter(CNT_TYPE, type_drops);
    expect_counter(CNT_DISABLED, disabled_drops);
    expect_counter(CNT_MISSED, missed);
    read_all_counters();

    // a write clears its own counter and no other
    for (int k = COUNTERS - 1; k >= 0; k--) begin
      write_reg(REG_COUNTER0 + 4 * k, $urandom);
      read_all_counters();
    end
    require(res_total >= results, $sformatf("%0d results from the directed exchanges", results));
    require(status_seen[4] > 0, "completion by an egress report");
  endtask

  // TEST: BACK TO BACK

  // Two records of one client, A then B, gap cycles apart, for every
  // pair of kinds and every gap from 1 to 14. Each kind pair has its own
  // two-step client with state from earlier exchanges, so that the
  // conversion window shows in the results.
  function automatic logic [223:0] stamp_of(pce_client client, int kind);
    case (kind)
      1: return client.follow_up();
      2: return client.egress();
      default: return client.delay_resp();
    endcase
  endfunction

  task automatic test_backtoback();
    string names[4] = '{"Sync", "Follow_Up", "egress report", "Delay_Resp"};
    logic [223:0] records[$];
    int offsets[$];

    default_profiles();
    for (int pair = 0; pair < 16; pair++) begin
      pce_client client = client_at(100 + 37 * pair, 1, pair % 3);
      client.ppb = 7000 * (pair - 8) + 1234;
      client.offset = (pair * 40 - 300) * NS;
      client.egress_gap = (100 + 30 * pair) * US + 12345;
      configure(client);
    end
    fill_on = 0;

    for (int pair = 0; pair < 16; pair++)
      for (int warm = 0; warm < 3; warm++)
        plan_exchange(clients[100 + 37 * pair], 3);

    for (int gap = 1; gap <= 14; gap++) begin
      for (int pair = 0; pair < 16; pair++) begin
        pce_client client = clients[100 + 37 * pair];
        int first = pair / 4;
        int second = pair % 4;
        int at = 0;
        records.delete();
        offsets.delete();
        if (first == 0) begin
          records.push_back(client.sync());
          offsets.push_back(0);
          if (second == 0) begin
            records.push_back(client.sync());
            offsets.push_back(gap);
          end else begin
            records.push_back(stamp_of(client, second));
            offsets.push_back(gap);
          end
          void'(plan_episode(client.id, offsets, records, 1));
          // complete the exchange of the last Sync
          records.delete();
          for (int kind = 1; kind < 4; kind++)
            if (first != 0 || second != kind || second == 0)
              records.push_back(stamp_of(client, kind));
          plan_sequence(client.id, records, 3, 16);
        end else if (second == 0) begin
          records.push_back(client.sync());
          offsets.push_back(at);
          for (int kind = 1; kind < 4; kind++)
            if (kind != first) begin
              at += $urandom_range(1, 3);
              records.push_back(stamp_of(client, kind));
              offsets.push_back(at);
            end
          at += $urandom_range(1, 3);
          records.push_back(stamp_of(client, first));
          offsets.push_back(at);
          records.push_back(client.sync());
          offsets.push_back(at + gap);
          void'(plan_episode(client.id, offsets, records, 2));
          records.delete();
          client.stamps(records);
          plan_sequence(client.id, records, 3, 16);
        end else if (first != second) begin
          records.push_back(client.sync());
          offsets.push_back(at);
          for (int kind = 1; kind < 4; kind++)
            if (kind != first && kind != second) begin
              at += $urandom_range(1, 3);
              records.push_back(stamp_of(client, kind));
              offsets.push_back(at);
            end
          at += $urandom_range(1, 3);
          records.push_back(stamp_of(client, first));
          offsets.push_back(at);
          records.push_back(stamp_of(client, second));
          offsets.push_back(at + gap);
          void'(plan_episode(client.id, offsets, records, 16));
        end else begin
          logic [223:0] repeated;
          records.push_back(client.sync());
          offsets.push_back(at);
          at += $urandom_range(1, 3);
          records.push_back(stamp_of(client, first == 1 ? 2 : 1));
          offsets.push_back(at);
          at += $urandom_range(1, 3);
          records.push_back(stamp_of(client, first));
          offsets.push_back(at);
          repeated = stamp_of(client, first);
          repeated[221:30] = repeated[221:30] ^ {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          records.push_back(repeated);
          offsets.push_back(at + gap);
          records.push_back(stamp_of(client, first == 3 ? 2 : 3));
          offsets.push_back(at + gap + $urandom_range(1, 5));
          void'(plan_episode(client.id, offsets, records, 16));
        end
      end
    end
    plan_run(0);
    drain();
    read_all_counters();
    expect_counter(CNT_DUP, 3 * 14);
    expect_counter(CNT_MISSED, 14);
    for (int pair = 0; pair < 16; pair++)
      require(res_count[100 + 37 * pair] >= 3 + 14,
              $sformatf("results of the %s then %s client", names[pair / 4], names[pair % 4]));
  endtask

  // TEST: RESTART

  task automatic send_spaced(logic [223:0] records[$], int spacing = 3);
    foreach (records[i]) begin
      send(records[i]);
      fill($urandom_range(0, spacing));
    end
    wait_stim();
  endtask

  task automatic send_exchange(pce_client client);
    logic [223:0] records[$];
    records.push_back(client.sync());
    client.stamps(records);
    send_spaced(records);
  endtask

  // Lets every record sent so far leave the pipeline.
  task automatic settle_records();
    wait_stim();
    repeat (24)
      @(posedge core_clk);
  endtask

  // Restart writes from an idle slave, so that the model knows the edge
  // at which each lands. No record of the client may run meanwhile.
  task automatic request_restart(pce_client client, int writes = 1);
    client.restart();
    write_reg(REG_TABLE_INDEX, client.id);
    repeat (writes) begin
      repeat (8)
        @(posedge pclk);
      write_reg(REG_TABLE_DATA, client.config_word());
    end
    client.restart_request = 0;
  endtask

  // Sends a record so that it is taken at a given core edge.
  task automatic place(logic [223:0] record, longint take_edge);
    while (core_edges < take_edge - 1 || $realtime - core_edge_time(core_edges) - period / 10 > 0.001
           || $realtime - core_edge_time(core_edges) - period / 10 < -0.001) begin
      @(posedge core_clk);
      #(period / 10);
    end
    require(core_edges == take_edge - 1, $sformatf("record placed at edge %0d", take_edge));
    send(record);
  endtask

  // A restart write from an idle slave, decided at the third pclk edge
  // from now. Returns the first core edge at which it can land.
  function automatic longint restart_edge();
    return model.edge_after($realtime + 3 * pclk_period) + 3;
  endfunction

  task automatic timed_access(bit write, logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    repeat (2)
      @(posedge pclk);
    #(pclk_period / 10);
    apb(write, addr, wdata, rdata, slverr, aborted, 1);
  endtask

  task automatic timed_restart(pce_client client);
    client.restart();
    timed_access(1, REG_TABLE_DATA, client.config_word());
    client.restart_request = 0;
  endtask

  task automatic expect_request(pce_client client, bit pending, string what);
    logic [31:0] value;
    write_reg(REG_TABLE_INDEX, client.id);
    read_reg(REG_TABLE_DATA, value);
    require(value[1] == pending, $sformatf("TABLE_DATA bit 1 reads %0b %s", value[1], what));
  endtask

  // Descriptor IDs of the watched client run on across every restart.
  task automatic check_descriptor_ids();
    foreach (watch_log[i])
      if (i > 0 && watch_log[i] != watch_log[i - 1] + 16'd1)
        fail($sformatf("descriptor ID %0d of client %0d follows %0d", watch_log[i], watch_client, watch_log[i - 1]));
  endtask

  task automatic test_restart();
    pce_client client;
    pce_client stepped;
    int generation;
    int results;

    default_profiles();
    for (int i = 0; i < 24; i++) begin
      pce_client other = client_at(512 + i, i % 2, i % 4);
      other.ppb = 2500 * i - 30000;
      configure(other);
      load.push_back(other.id);
    end
    client = client_at(700, 0, 0);
    client.ppb = 25000;
    client.offset = 700 * NS;
    configure(client);
    stepped = client_at(701, 1, 1);
    stepped.ppb = -15000;
    stepped.offset = -400 * NS;
    configure(stepped);
    watch_client = 700;
    watch_log.delete();
    fill_on = 1;

    // two and three restart writes with no record between make one restart
    for (int writes = 2; writes <= 3; writes++) begin
      repeat (2)
        send_exchange(client);
      settle_records();
      generation = model.generation[700];
      request_restart(client, writes);
      expect_request(client, 1, $sformatf("after %0d restart writes", writes));
      results = res_count[700];
      for (int round = 0; round < 3; round++) begin
        send_exchange(client);
        settle_records();
        require(res_count[700] == results + round + 1, $sformatf("result %0d after %0d restart writes", round, writes));
        require(last_res[700][156] == (round == 0), $sformatf("delay filter empty only at the first result after %0d restart writes", writes));
      end
      require(model.generation[700] == generation + 1, $sformatf("%0d restart writes make one restart", writes));
      expect_request(client, 0, "after the restart was consumed");
    end

    // A second restart lands k edges after the take edge of the Sync that
    // consumes the first. Up to k = 2 it lands by the end of the Sync's S1
    // cycle and both make one restart. From k = 3 it is kept, so the
    // egress report consumes it without a count, the Delay_Resp is the one
    // sequence drop and the exchange never completes (k = 4 lands one edge
    // late, because the clear holds port B).
    for (int k = -3; k <= 6; k++) begin
      longint take_edge;
      logic [223:0] records[$];

      send_exchange(client);
      settle_records();
      write_reg(REG_COUNTER0 + 4 * CNT_SEQ, 0);
      request_restart(client);
      generation = model.generation[700];
      results = res_count[700];
      repeat (8)
        @(posedge pclk);
      take_edge = restart_edge() - k;
      fork
        timed_restart(client);
        place(client.sync(), take_edge);
      join
      fill(12);
      client.stamps(records);
      send_spaced(records);
      settle_records();
      if (k <= 2) begin
        require(res_count[700] == results + 1 && last_res[700][156] == 1'b1,
                $sformatf("k = %0d: the exchange completes from zero state", k));
        require(model.generation[700] == generation + 1, $sformatf("k = %0d: one restart", k));
        expect_counter(CNT_SEQ, 0);
      end else begin
        require(res_count[700] == results, $sformatf("k = %0d: the kept restart ends the exchange", k));
        require(model.generation[700] == generation + 2, $sformatf("k = %0d: two restarts", k));
        expect_counter(CNT_SEQ, 1);
        send_exchange(client);
        settle_records();
        require(res_count[700] == results + 1 && last_res[700][156] == 1'b1,
                $sformatf("k = %0d: the next exchange completes from zero state", k));
      end
    end

    // A table read of another client whose access falls on the edge at
    // which a consuming Sync clears its request, so it waits one edge in
    // EXEC, and must still return the word and not the last response.
    write_reg(REG_TABLE_INDEX, 650);
    write_reg(REG_TABLE_DATA, 32'h5A5A_0F30);
    for (int wait_case = 0; wait_case < 2; wait_case++) begin
      longint take_edge;
      logic [31:0] value;
      logic [223:0] records[$];

      request_restart(client);
      write_reg(REG_TABLE_INDEX, 650);
      read_reg(REG_ID, value);
      generation = model.generation[700];
      repeat (8)
        @(posedge pclk);
      take_edge = restart_edge() - 4 + wait_case;
      require(model.clear_edge.exists(take_edge + 4) == 0, "no clear yet at the read's edge");
      fork
        timed_access(0, REG_TABLE_DATA, '0);
        place(client.sync(), take_edge);
      join
      require(model.write_edge(take_edge + 4 - wait_case) == take_edge + 5 - wait_case || wait_case == 1,
              "table read waits for the clear");
      fill(12);
      client.stamps(records);
      send_spaced(records);
      settle_records();
      require(model.generation[700] == generation + 1, "restart beside a waiting table read");
    end

    // A restart that lands just after the stamp that completes an exchange
    // and is consumed by a Sync d edges behind that stamp, while the
    // stamp's filter, phase and integrator updates are still in flight.
    // None of them may reach the Sync or the exchange that it opens.
    for (int d = 1; d <= 12; d++) begin
      longint take_edge;
      logic [223:0] records[$];
      logic [223:0] last;

      records.push_back(client.sync());
      client.stamps(records);
      last = records.pop_back();
      send_spaced(records);
      settle_records();
      write_reg(REG_TABLE_INDEX, client.id);
      generation = model.generation[700];
      results = res_count[700];
      repeat (8)
        @(posedge pclk);
      take_edge = restart_edge() - 3;
      fork
        timed_restart(client);
        begin
          place(last, take_edge);
          place(client.sync(), take_edge + d);
        end
      join
      fill(12);
      records.delete();
      client.stamps(records);
      send_spaced(records);
      settle_records();
      require(res_count[700] == results + 2 && last_res[700][156] == 1'b1,
              $sformatf("d = %0d: the exchange after the restart completes from zero state", d));
      require(model.generation[700] == generation + 1, $sformatf("d = %0d: one restart", d));
    end

    // Stamps of an exchange from before a restart: after the first new
    // Delay_Req they carry an older ID and are sequence drops. Before the
    // new Sync the first of them consumes the restart without a count and
    // the other two are sequence drops. The new exchange completes on its
    // own stamps.
    for (int early = 0; early <= 1; early++) begin
      logic [223:0] stale[$];
      logic [223:0] records[$];
      logic [15:0] stale_id;

      repeat (2)
        send_exchange(stepped);
      send(stepped.sync());
      stepped.stamps(stale);
      stale_id = stepped.exchange_dreq_seq;
      settle_records();
      write_reg(REG_COUNTER0 + 4 * CNT_SEQ, 0);
      write_reg(REG_COUNTER0 + 4 * CNT_MISSED, 0);
      request_restart(stepped);
      results = res_count[701];
      if (early)
        send_spaced(stale);
      records.push_back(stepped.sync());
      send_spaced(records);
      settle_records();
      require(last_desc[701][29:14] == stale_id + 16'd1, "the first Delay_Req after the restart carries the next ID");
      if (!early)
        send_spaced(stale);
      records.delete();
      stepped.stamps(records);
      send_spaced(records);
      settle_records();
      require(res_count[701] == results + 1 && last_res[701][156] == 1'b1,
              $sformatf("the exchange after the restart completes from zero state (stale stamps %s)",
                        early ? "before the Sync" : "after the Delay_Req"));
      expect_counter(CNT_SEQ, early ? 2 : 3);
      expect_counter(CNT_MISSED, 0);
    end

    // A restart consumed by each kind of stamp of an open exchange. The
    // consuming stamp is dropped and counts in RX_RECORDS alone. The
    // exchange's other stamps then find no exchange open, and a Sync that
    // closes an exchange without t3 counts a missed interval, as before.
    // Records go out back to back until RX_RECORDS is read, because the
    // gaps of spaced records take load records.
    fill_on = 0;
    drain();
    for (int kind = 1; kind <= 3; kind++) begin
      logic [223:0] records[$];
      logic [223:0] consuming;

      send(stepped.sync());
      stepped.stamps(records);
      settle_records();
      for (int k = 0; k < COUNTERS; k++)
        write_reg(REG_COUNTER0 + 4 * k, 0);
      request_restart(stepped);
      generation = model.generation[701];
      results = res_count[701];
      consuming = records[kind - 1];
      records.delete(kind - 1);
      send(consuming);
      settle_records();
      expect_request(stepped, 0, $sformatf("after a restart consumed by stamp type %0h", consuming[3:0]));
      require(model.generation[701] == generation + 1, $sformatf("stamp type %0h consumes the restart", consuming[3:0]));
      expect_counter(CNT_RX, 1);
      expect_counter(CNT_SEQ, 0);
      expect_counter(CNT_DUP, 0);
      expect_counter(CNT_MISSED, 0);

      foreach (records[i])
        send(records[i]);
      settle_records();
      expect_counter(CNT_RX, 3);
      expect_counter(CNT_SEQ, 2);

      records = '{stepped.sync(), stepped.follow_up()};
      send_spaced(records);
      send_exchange(stepped);
      settle_records();
      expect_counter(CNT_MISSED, 1);
      expect_counter(CNT_SEQ, 2);
      require(res_count[701] == results + 1 && last_res[701][156] == 1'b1,
              $sformatf("the exchange after a restart consumed by stamp type %0h completes from zero state",
                        consuming[3:0]));
    end

    check_descriptor_ids();
    $display("restart: %0d restart requests consumed, %0d descriptors of client 700, %0d transfers from an idle slave timed",
             model.consumptions, watch_log.size(), idle_checked);
    watch_client = -1;
    fill_on = 0;
    drain();
    read_all_counters();
  endtask

  // TEST: APB UNDER LOAD

  // presetn alone at its minimum length, then a transfer whose setup the
  // slave first samples at edge p(sel_edge). apb() checks the edge at which
  // apb_ready rises. Access 0 is an ID read, 1 a profile 7 write, 2 a
  // TABLE_INDEX write and 3 a TABLE_DATA read.
  task automatic first_transfer_case(bit test_high, int sel_edge, int access);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    int checked = first_checked;
    logic [11:0] addresses[4] = '{REG_ID, REG_PROFILE0 + 8 * 7, REG_TABLE_INDEX, REG_TABLE_DATA};
    while (apb_busy)
      @(posedge pclk);
    repeat (8)
      @(posedge pclk);
    #(pclk_period / 10);
    test_mode = test_high;
    assert_presetn();
    repeat (4)
      @(posedge pclk);
    #(pclk_period * 0.41);
    presetn = 1;
    repeat (sel_edge - 1)
      @(posedge pclk);
    if (sel_edge > 1)
      #(pclk_period / 10);
    apb(access == 1 || access == 2, addresses[access], access == 2 ? 32'(900) : $urandom, rdata, slverr, aborted, 1);
    require(first_checked == checked + 1, $sformatf("first transfer with test_mode %0b and setup at p%0d timed", test_high, sel_edge));
    test_mode = 0;
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    pce_client probe;
    logic [11:0] unmapped[$] = '{12'h004, 12'h030, 12'h03C, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFFC};

    default_profiles();
    for (int i = 0; i < 48; i++) begin
      pce_client client = client_at(200 + 3 * i, i % 3 == 0, i % 4);
      client.ppb = 1500 * i - 36000;
      configure(client);
      load.push_back(client.id);
    end
    probe = new(900);
    probe.two_step = 0;
    probe.port = 4'd9;
    clients[900] = probe;
    clear_all_counters();
    fill_on = 1;
    fill(100);
    wait_stim();

    // every register under full load
    fill(100000);
    read_reg(REG_ID, value);
    if (value[15:8] != ID_REVISION)
      fail($sformatf("ID register reads %08h, revision %0d, expected revision %0d", value, value[15:8], ID_REVISION));
    for (int k = 0; k < COUNTERS; k++)
      read_reg(REG_COUNTER0 + 4 * k, value);
    write_reg(REG_TABLE_INDEX, 32'hFFFF_FC00 | 32'(201));
    read_reg(REG_TABLE_INDEX, value);
    write_reg(REG_TABLE_INDEX, 203);
    read_reg(REG_TABLE_DATA, value);
    write_reg(REG_TABLE_DATA, clients[203].config_word());
    write_reg(REG_TABLE_INDEX, 1001);
    write_reg(REG_TABLE_DATA, 32'hFFFF_FFFE);
    read_reg(REG_TABLE_DATA, value);
    write_reg(REG_TABLE_DATA, 32'h5555_5554);
    read_reg(REG_TABLE_DATA, value);
    for (int p = 4; p < 8; p++) begin
      write_reg(REG_PROFILE0 + 8 * p, $urandom);
      write_reg(REG_PROFILE0 + 8 * p + 4, 32'hFFFF_FFFF);
      read_reg(REG_PROFILE0 + 8 * p, value);
      read_reg(REG_PROFILE0 + 8 * p + 4, value);
    end
    // every profile register is written again with its own value, last
    // one first, so that a write that also loads another register shows
    for (int k = 2 * PROFILES - 1; k >= 0; k--)
      write_reg(REG_PROFILE0 + 4 * k, k[0] ? model.limit[k / 2] : model.gain[k / 2]);
    for (int k = 0; k < 2 * PROFILES; k++)
      write_reg(REG_PROFILE0 + 4 * k, k[0] ? model.limit[k / 2] : model.gain[k / 2]);

    // a read has no side effect, whatever lies on apb_wdata
    for (int k = 0; k < 2 * PROFILES; k++) begin
      read_reg(REG_PROFILE0 + 4 * k, value);
      read_reg(REG_PROFILE0 + 4 * k, value);
    end
    for (int k = 0; k < 4; k++) begin
      read_reg(4 * k, value);
      read_reg(4 * k, value);
    end
    // byte lanes of the address are ignored
    read_reg(REG_TABLE_INDEX | 12'h3, value);
    read_reg(REG_ID | 12'h1, value);

    // a read-only register and addresses outside the map
    apb(1, REG_ID, 32'h1234_5678, rdata, slverr, aborted);
    read_reg(REG_ID, value);
    foreach (unmapped[i]) begin
      apb(1, unmapped[i], $urandom, rdata, slverr, aborted);
      apb(0, unmapped[i], '0, rdata, slverr, aborted);
    end
    read_reg(REG_PROFILE0 + 8 * 4, value);
    read_reg(REG_TABLE_INDEX, value);

    // counter clears under load: records arrive every cycle, so a clear
    // always meets an event and must read at least one afterwards
    for (int k = 0; k < COUNTERS; k++) begin
      write_reg(REG_COUNTER0 + 4 * k, $urandom);
      read_reg(REG_COUNTER0 + 4 * k, value);
    end
    write_reg(REG_COUNTER0 + 4 * CNT_RX, 0);
    read_reg(REG_COUNTER0 + 4 * CNT_RX, value);
    require(value >= 1, "RX_RECORDS after a clear under load");

    // a disabled client is enabled while its Syncs arrive every other
    // cycle; descriptors start at one point inside the write's window
    stim_q.delete();
    fork
      begin
        write_reg(REG_TABLE_INDEX, 900);
        probe.restart();
        write_reg(REG_TABLE_DATA, probe.config_word());
        repeat (8)
          @(posedge pclk);
      end
      begin
        repeat (60) begin
          send(probe.sync());
          fill(1);
        end
      end
    join
    wait_stim();
    fill_on = 0;
    drain();
    require(desc_count[900] > 0 && desc_count[900] < 60, "descriptors of the probe start inside the window");
    require(last_desc[900][29:14] == 16'(desc_count[900]), "probe descriptor IDs count from one");

    // table reads of the probe while its Syncs arrive every cycle, so that
    // every read meets a record of the same client, which only reads too
    begin
      bit reads_done = 0;
      int first_count = desc_count[900];
      fork
        begin
          for (int k = 0; k < 12; k++)
            read_reg(REG_TABLE_DATA, value);
          reads_done = 1;
        end
        while (!reads_done) begin
          if (stim_q.size() < 8)
            send(probe.sync());
          else
            @(posedge core_clk);
        end
      join
      drain();
      require(desc_count[900] - first_count > 12 * 10, "probe Syncs on every cycle of the table reads");
    end

    // the first transfer after presetn, with the reset synchronizer in use
    // and bypassed by test_mode, and the setup first seen before and after
    // the decision edge
    for (int sel_edge = 1; sel_edge <= 6; sel_edge++)
      for (int high = 0; high <= 1; high++)
        first_transfer_case(high, sel_edge, (2 * sel_edge + high) % 4);

    $display("apb: %0d first transfers after presetn timed", first_checked);

    // quiet reads are exact
    read_all_counters();
    read_all_counters();
    for (int k = 0; k < COUNTERS; k++)
      write_reg(REG_COUNTER0 + 4 * k, 0);
    read_all_registers();
    read_all_registers();
  endtask

  // TEST: RESETS

  // One reset case: a transfer to profile 7, which no client uses, runs
  // while records stream in, and the reset falls `offset` half pclk cycles
  // after the transfer's setup edge. Kind 0 is core_rst_n alone, 1 presetn
  // alone and 2 both together, each at its minimum length. The transfer is
  // a write at every third offset unless write_choice gives it (0 read, 1
  // write).
  task automatic reset_case(int kind, int offset, bit syncs, int write_choice = -1);
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    bit write = write_choice < 0 ? (offset % 3) == 1 : write_choice == 1;
    logic [11:0] addr = REG_PROFILE0 + 8 * 7 + 4 * (offset % 2);

    string name = "both resets";
    if (kind == 0)
      name = "core_rst_n";
    if (kind == 1)
      name = "presetn";
    $display("%0t reset case: %s, %0d half pclk cycles after the setup edge of a %s of 0x%03h",
             $realtime, name, offset, direction(write), addr);
    syncs_only = syncs;
    hold_after_sweep = kind != 1;
    fill_on = 1;
    fill(40);
    fork
      apb(write, addr, $urandom, rdata, slverr, aborted);
      begin
        @(apb_setup_event);
        #(offset * pclk_period / 2 + 0.1);
        if (kind != 1) begin
          @(posedge core_clk);
          #(period * 0.3);
        end
        if (kind != 0)
          assert_presetn();
        if (kind != 1)
          assert_core_reset();
        fork
          if (kind != 0) begin
            repeat (4)
              @(posedge pclk);
            #(pclk_period * 0.41);
            presetn = 1;
            // an access in the first cycle after presetn ends
            apb(0, addr, '0, rdata, slverr, aborted, 1);
          end
          if (kind != 1) begin
            repeat (4)
              @(posedge core_clk);
            #(period * 0.3);
            release_core_reset();
          end
        join
      end
    join

    if (kind != 1) begin
      // an access in the first cycle after the sweep ends, then every
      // register, which must read zero
      wait_core_up();
      @(posedge pclk);
      #(pclk_period / 10);
      apb(0, addr, '0, rdata, slverr, aborted, 1);
      fill_on = 0;
      syncs_only = 0;
      stim_q.delete();
      drain();
      read_all_registers();
      expect_counter(CNT_RX, 0);

      // every client is disabled until it is started again
      hold_after_sweep = 0;
      send(clients[load[0]].sync());
      drain();
      expect_counter(CNT_DISABLED, 1);
      expect_counter(CNT_DREQ, 0);
      restart_load();
    end else begin
      read_all_registers();
    end
    fill_on = 0;
    syncs_only = 0;
    stim_q.delete();
    drain();
  endtask

  // Transfers while core_rst_n is held low must still end, with slverr.
  task automatic held_core_reset();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    $display("%0t reset case: core_rst_n held for 100 pclk cycles", $realtime);
    @(posedge core_clk);
    #(period * 0.3);
    assert_core_reset();
    repeat (6)
      @(posedge pclk);
    apb(0, REG_ID, '0, rdata, slverr, aborted);
    apb(1, REG_PROFILE0 + 8 * 7, $urandom, rdata, slverr, aborted);
    apb(0, REG_PROFILE0 + 8 * 7, '0, rdata, slverr, aborted);
    apb(1, REG_TABLE_INDEX, $urandom, rdata, slverr, aborted);
    repeat (100)
      @(posedge pclk);
    #(period * 0.3);
    release_core_reset();
    wait_core_up();
    repeat (6)
      @(posedge pclk);
    read_all_registers();
    restart_load();
  endtask

  // A transfer in flight when a long core reset falls must end while the
  // reset is still held, and the first transfer after the sweep must be
  // an ordinary one.
  task automatic in_flight_core_reset();
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    $display("%0t reset case: core_rst_n held for 100 pclk cycles from inside a read", $realtime);
    fork
      apb(0, REG_PROFILE0 + 8 * 7, '0, rdata, slverr, aborted);
      begin
        @(apb_setup_event);
        #(pclk_period / 4);
        assert_core_reset();
      end
    join
    if (core_rst_n !== 1'b0)
      fail("APB read in flight at a held core reset ended only after the release");
    repeat (100)
      @(posedge pclk);
    @(posedge core_clk);
    #(period * 0.3);
    release_core_reset();
    wait_core_up();
    repeat (6)
      @(posedge pclk);
    read_all_registers();
    restart_load();
  endtask

  // presetn at its minimum length while a TABLE_DATA read waits for the
  // clears of restart requests, which a record on every edge consumes, and
  // then the first transfer in the first cycle after presetn ends. The
  // first transfer reads ID, or writes profile 7, which is then read back.
  task automatic presetn_wait_case(bit write_first);
    logic [31:0] rdata;
    logic [31:0] cut_rdata;
    logic [31:0] value;
    bit slverr;
    bit cut_slverr;
    bit aborted;
    bit cut_aborted;
    logic [31:0] gain_value = {16'($urandom), 16'($urandom)};
    pce_client burst[$];

    if (write_first)
      $display("%0t reset case: presetn while a TABLE_DATA read waits for clears, then a profile 7 write",
               $realtime);
    else
      $display("%0t reset case: presetn while a TABLE_DATA read waits for clears, then an ID read", $realtime);
    fill_on = 0;
    drain();
    for (int i = 0; i < 120; i++) begin
      pce_client client = client_at(6 + i, 0, 0);
      configure(client);
      burst.push_back(client);
    end
    write_reg(REG_TABLE_INDEX, 4);
    repeat (8)
      @(posedge pclk);
    foreach (burst[i])
      send(burst[i].sync());
    fork
      apb(0, REG_TABLE_DATA, '0, cut_rdata, cut_slverr, cut_aborted);
      begin
        @(apb_setup_event);
        repeat (3)
          @(posedge pclk);
        #(pclk_period / 10);
        assert_presetn();
        repeat (4)
          @(posedge pclk);
        #(pclk_period * 0.41);
        presetn = 1;
        apb(write_first, write_first ? REG_PROFILE0 + 8 * 7 : REG_ID, gain_value, rdata, slverr, aborted, 1);
      end
    join
    require(cut_aborted == 1, "TABLE_DATA read cut by presetn");
    require(aborted == 0, "first transfer after presetn ended");
    if (write_first)
      read_reg(REG_PROFILE0 + 8 * 7, value);
    drain();
  endtask

  // Profiles and clients again after a core reset, from zero state.
  task automatic restart_load();
    default_profiles();
    set_profile(7, 1111, 2222, 3333, 4);
    foreach (load[i]) begin
      clients[load[i]].sweep();
      clients[load[i]].restart();
      configure(clients[load[i]]);
      load_pending[load[i]].delete();
    end
  endtask

  // Half pclk cycles from the setup edge to well past the end of the
  // handshake, each with presetn alone, core_rst_n alone and both. A run
  // takes every third offset, chosen by its seed, because every core reset
  // costs a sweep; seeds 1, 2 and 3 together cover all 24.
  task automatic test_resets();
    default_profiles();
    set_profile(7, 1111, 2222, 3333, 4);
    for (int i = 0; i < 8; i++) begin
      pce_client client = client_at(128 * i + 5, 0, i % 3);
      client.ppb = 8000 * i - 30000;
      configure(client);
      load.push_back(client.id);
    end
    fill_on = 1;
    fill(300);
    wait_stim();
    for (int offset = seed % 3; offset < 24; offset += 3) begin
      reset_case(1, offset, offset % 4 == 0);
      reset_case(0, offset, offset % 2 == 0);
      reset_case(2, offset, offset % 2 == 1);
    end
    // presetn alone in the first pclk cycle of a read and of a write, when
    // the core side may have seen the request and not yet copied it
    reset_case(1, 1, 0, 0);
    reset_case(1, 1, 0, 1);
    held_core_reset();
    in_flight_core_reset();
    presetn_wait_case(0);
    presetn_wait_case(1);

    // traffic after the last reset, from zero state
    fill_on = 1;
    fill(400);
    wait_stim();
    fill_on = 0;
    drain();
    read_all_counters();
    $display("resets: %0d first transfers after presetn timed", first_checked);
  endtask

  // TEST: MODEL FILES

  logic [43:0]  setup_words[0:4095];
  logic [231:0] stim_words[0:16383];
  logic [231:0] expect_words[0:16383];
  logic [59:0]  apb_words[0:255];

  function automatic bit file_present(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic test_model();
    string setup_path = "tests/cases/model_setup.hex";
    string stim_path = "tests/cases/model_stim.hex";
    string expect_path = "tests/cases/model_expect.hex";
    string apb_path = "tests/cases/model_apb.hex";
    int writes;
    int lines;
    int setup_count;
    int expect_count;

    if (!file_present(setup_path) || !file_present(stim_path) || !file_present(expect_path)
        || !file_present(apb_path)) begin
      fail("model files tests/cases/model_{setup,stim,expect,apb}.hex are missing");
      return;
    end
    foreach (apb_words[i])
      apb_words[i] = '0;
    $readmemh(apb_path, apb_words);
    writes = -1;
    foreach (apb_words[i])
      if (writes < 0 && apb_words[i] == {60{1'b1}})
        writes = i;
    foreach (setup_words[i])
      setup_words[i] = '0;
    foreach (stim_words[i])
      stim_words[i] = '0;
    foreach (expect_words[i])
      expect_words[i] = '0;
    $readmemh(setup_path, setup_words);
    $readmemh(stim_path, stim_words);
    $readmemh(expect_path, expect_words);

    setup_count = -1;
    foreach (setup_words[i])
      if (setup_count < 0 && setup_words[i][43:32] == 12'hFFF)
        setup_count = i;
    lines = -1;
    foreach (stim_words[i])
      if (lines < 0 && stim_words[i] == {232{1'b1}})
        lines = i;
    expect_count = -1;
    foreach (expect_words[i])
      if (expect_count < 0 && expect_words[i][231:224] == 8'hFF)
        expect_count = i;
    if (setup_count < 0 || lines < 0 || expect_count < 0 || writes < 0) begin
      fail("a model file has no end marker");
      return;
    end

    for (int i = 0; i < setup_count; i++)
      write_reg(setup_words[i][43:32], setup_words[i][31:0]);
    for (int i = 0; i < expect_count; i++) begin
      expect_t entry;
      entry.edge_index = expect_words[i][223:208];
      entry.data = expect_words[i][159:0];
      entry.due = 0;
      if (expect_words[i][231:224] == 8'h01)
        file_dreq_q.push_back(entry);
      else if (expect_words[i][231:224] == 8'h02)
        file_res_q.push_back(entry);
      else
        fail($sformatf("model file: unknown kind %02h on line %0d", expect_words[i][231:224], i));
    end
    file_check = 1;
    repeat (4)
      @(posedge core_clk);
    for (int i = 0; i < lines; i++)
      stim_q.push_back('{valid: stim_words[i][224], fill: 0, line: i, record: stim_words[i][223:0]});
    // The first write of the stimulus starts in the first pclk cycle after
    // the edge that takes its line, and the others follow it.
    for (int i = 0; i < writes; i++) begin
      int line = int'(apb_words[i][59:44]);
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      if (i == 0) begin
        do begin
          @(posedge core_clk);
          #(period / 10);
        end while (!line_edge.exists(line) || core_edges < line_edge[line]);
        apb(1, apb_words[i][43:32], apb_words[i][31:0], rdata, slverr, aborted, 1);
      end else begin
        write_reg(apb_words[i][43:32], apb_words[i][31:0]);
      end
    end
    drain();
    repeat (4)
      @(posedge core_clk);
    if (file_dreq_q.size() > 0 || file_res_q.size() > 0)
      fail($sformatf("model file: %0d descriptors and %0d results never came", file_dreq_q.size(), file_res_q.size()));
    $display("model: %0d setup writes, %0d stimulus lines, %0d writes during them, %0d descriptors, %0d results",
             setup_count, lines, writes, dreq_total, res_total);
  endtask

  // MAIN

  initial begin
    core_clk = 0;
    pclk = 0;
    core_edges = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    if (!$value$plusargs("pclk_ns=%f", pclk_period))
      pclk_period = 20.0;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase))
      pclk_phase = 3.7;
    if (!$value$plusargs("pclk_drift=%d", pclk_drift))
      pclk_drift = 0;
    if (!$value$plusargs("trace=%d", trace_client))
      trace_client = -1;
    void'($urandom(seed));
    errors = 0;
    judging = 0;
    fill_on = 0;
    hold_after_sweep = 0;
    warm_up = 0;
    syncs_only = 0;
    sync_turn = 0;
    lose_percent = 0;
    duplicate_percent = 0;
    apb_busy = 0;
    apb_last_finish = -1.0e9;
    first_after_presetn = 0;
    first_checked = 0;
    idle_checked = 0;
    presetn_rise = 0;
    presetn_cuts = 0;
    core_cuts = 0;
    apb_max_waits = 0;
    apb_transfers = 0;
    dreq_held = 0;
    res_held = 0;
    dreq_last = '0;
    res_last = '0;
    dreq_latency_max = 0;
    res_latency_max = 0;
    dreq_total = 0;
    res_total = 0;
    file_check = 0;
    watch_client = -1;
    foreach (desc_count[i]) begin
      desc_count[i] = 0;
      res_count[i] = 0;
      last_desc[i] = '0;
      last_res[i] = '0;
      plan_free[i] = 0;
    end
    foreach (status_seen[i])
      status_seen[i] = 0;
    model = new(32, period, pclk_period);
    model.trace_client = trace_client;
    start_clocks();
    start_up();
    case (test_name)
      "workload":   test_workload();
      "exchanges":  test_exchanges();
      "disorder":   test_disorder();
      "backtoback": test_backtoback();
      "restart":    test_restart();
      "apb":        test_apb();
      "resets":     test_resets();
      "model":      test_model();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (dreq_q.size() > 0 || res_q.size() > 0)
      fail("outputs still expected at the end");
    finish_run();
  end

  // Whole runs take well under a millisecond of simulated time.
  initial begin
    #(2ms);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
