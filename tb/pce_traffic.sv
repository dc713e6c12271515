package pce_traffic_pkg;

  import pce_ref_pkg::*;

  localparam longint NS = 65536;
  localparam longint US = 1000 * NS;
  localparam longint MS = 1000 * US;
  localparam longint SECOND = 1000 * MS;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [223:0] make_record(logic [3:0] kind, int client, logic [15:0] seq,
                                               logic [63:0] message, logic [63:0] correction,
                                               logic [63:0] hardware);
    logic [223:0] record;
    record[3:0] = kind;
    record[13:4] = 10'(client);
    record[29:14] = seq;
    record[93:30] = message;
    record[157:94] = correction;
    record[221:158] = hardware;
    record[223:222] = 2'($urandom);
    return record;
  endfunction

  // One emulated client and its master. The master's time at hardware
  // time h is h + offset + (h - base) * ppb / 1e9, and each message
  // takes the path delay in both directions. Fields that a record does
  // not use carry random values.
  class pce_client;
    int          id;
    bit          enabled;
    bit          restart_request;
    bit          two_step;
    logic [3:0]  port;
    logic [2:0]  profile;
    logic [21:0] spare;

    longint      offset;
    longint      ppb;
    longint      delay;
    longint      interval;
    logic [63:0] base;
    logic [63:0] next_sync;

    longint      sync_correction;
    longint      follow_correction;
    longint      resp_correction;
    longint      egress_gap;

    logic [15:0] sync_seq;
    logic [15:0] dreq_seq;

    // current exchange
    logic [63:0] t2_hardware;
    logic [63:0] t3_hardware;
    logic [63:0] origin;
    logic [15:0] exchange_sync_seq;
    logic [15:0] exchange_dreq_seq;

    function new(int client);
      id = client;
      enabled = 0;
      restart_request = 0;
      two_step = 1;
      port = 4'(client);
      profile = 0;
      spare = 22'($urandom);
      offset = 0;
      ppb = 0;
      delay = 2 * US;
      interval = 62500 * US;
      base = 64'(3600) * 64'(SECOND) + 64'($urandom);
      next_sync = base;
      sync_correction = 0;
      follow_correction = 0;
      resp_correction = 0;
      egress_gap = 150 * US;
      sync_seq = 16'($urandom);
      dreq_seq = 0;
    endfunction

    function logic [31:0] config_word();
      return {spare, two_step, profile, port, restart_request, enabled};
    endfunction

    // The next configuration write requests a restart. The Delay_Req
    // sequence ID runs on across it.
    function void restart();
      restart_request = 1;
      enabled = 1;
    endfunction

    // The sweep after a core reset zeroes the Delay_Req sequence ID.
    function void sweep();
      dreq_seq = 0;
      restart_request = 0;
      enabled = 0;
    endfunction

    function logic [63:0] master(logic [63:0] hardware);
      wide_t since = sx(u64(hardware) - u64(base), 64);
      wide_t time_value = u64(hardware) + wide_t'(offset) + (since * wide_t'(ppb)) / 1000000000;
      return time_value[63:0];
    endfunction

    // Opens the next interval and returns its Sync.
    function logic [223:0] sync();
      logic [63:0] arrival;
      logic [63:0] message;
      logic [63:0] correction;
      t2_hardware = next_sync;
      next_sync = next_sync + 64'(interval);
      t3_hardware = t2_hardware + 64'(egress_gap) + 64'($urandom_range(0, 1000) * 64);
      arrival = master(t2_hardware);
      origin = arrival - 64'(delay) - 64'(sync_correction) - 64'(follow_correction);
      sync_seq = sync_seq + 16'd1;
      exchange_sync_seq = sync_seq;
      if (enabled) begin
        dreq_seq = dreq_seq + 16'd1;
      end
      exchange_dreq_seq = dreq_seq;
      if (two_step) begin
        message = random64();
        correction = 64'(sync_correction);
      end else begin
        message = origin;
        correction = 64'(sync_correction + follow_correction);
      end
      return make_record(MSG_SYNC, id, exchange_sync_seq, message, correction, t2_hardware);
    endfunction

    function logic [223:0] follow_up();
      return make_record(MSG_FOLLOW_UP, id, exchange_sync_seq, origin, 64'(follow_correction), random64());
    endfunction

    function logic [223:0] egress();
      return make_record(MSG_DELAY_REQ, id, exchange_dreq_seq, random64(), random64(), t3_hardware);
    endfunction

    function logic [223:0] delay_resp();
      logic [63:0] arrival = master(t3_hardware) + 64'(delay);
      return make_record(MSG_DELAY_RESP, id, exchange_dreq_seq, arrival + 64'(resp_correction),
                         64'(resp_correction), random64());
    endfunction

    // Records of the current exchange that follow the Sync, in order.
    function void stamps(ref logic [223:0] records[$]);
      if (two_step)
        records.push_back(follow_up());
      records.push_back(egress());
      records.push_back(delay_resp());
    endfunction

  endclass

endpackage
