package trk_tb_pkg;
  import trk_model_pkg::*;

  // top registers
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CAPS = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] A_SMP_COUNT = 16'h0014;
  localparam logic [15:0] A_SNAP_CMD = 16'h0020;
  localparam logic [15:0] A_SNAP_THRESH = 16'h0024;
  localparam logic [15:0] A_SNAP_TIME0 = 16'h0028;
  localparam logic [15:0] A_SNAP_TIME1 = 16'h002C;
  localparam logic [15:0] A_RPL_CMD = 16'h0040;
  localparam logic [15:0] A_RPL_INTERVAL = 16'h0044;
  localparam logic [15:0] A_KEY0 = 16'h0060;
  localparam logic [15:0] A_NONCE0 = 16'h0070;
  localparam logic [15:0] A_CTR = 16'h007C;
  localparam logic [15:0] A_CHIP_CMD = 16'h0080;
  localparam logic [15:0] A_CHIP_RADDR = 16'h0084;
  localparam logic [15:0] A_CHIP_RDATA = 16'h0088;

  // interrupt bits
  localparam int IRQ_CAPTURE_DONE = 0;
  localparam int IRQ_PASS_STARTED = 1;
  localparam int IRQ_PASS_DONE = 2;
  localparam int IRQ_CHIP_DONE = 3;
  localparam int IRQ_REFUSED = 4;
  localparam int IRQ_OVERRUN = 5;

  localparam logic [31:0] ID_VALUE = 32'h54524B01;
  localparam logic [31:0] IDCODE_VALUE = 32'h17A4C001;

  // samples the bench needs before a record arrives
  localparam int RECORD_MARGIN = 2;

  // cycles from a holding register to the port, allowed on top of the stream's own rate
  localparam int ACCOUNT_LATENCY = 64;
  localparam int MAX_CANDIDATES = 512;

  function automatic logic [15:0] part_base(int p);
    return 16'(16'h1000 * (p + 1));
  endfunction

  function automatic logic [15:0] chan_addr(int p, int c, logic [4:0] offset);
    return part_base(p) + 16'(32 * c) + 16'(offset);
  endfunction

  // run state shared by the bench and the scoreboard
  longint unsigned cycle = 0;
  int errors = 0;
  int checks = 0;
  logic [15:0] samples[$];
  int mark_sample[2] = '{-1, -1};
  int step_limit = 32'h7FFFFFFF;

  // a stuck read bit that the memory models put on every SRAM of one size, or on the one SRAM
  // whose fail bit in MBIST_STAT is sram_fault_unit
  typedef enum int {
    FAULT_NONE,
    FAULT_512X64,
    FAULT_256X32,
    FAULT_ONE
  } sram_fault_t;

  sram_fault_t sram_fault = FAULT_NONE;
  int sram_fault_unit = -1;
  int sram_units[$];

  function automatic int text_index(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key)
        return i;
    return -1;
  endfunction

  // The fail bit of an SRAM model from its instance path, which the RTL and the netlists share:
  // the g_sram index within a partition's code memory, the snapshot buffers or the chip memories.
  function automatic int sram_unit(string path);
    int at;
    int index;
    int part;
    at = text_index(path, "g_sram[");
    if (at < 0)
      return -1;
    index = int'(path.getc(at + 7)) - 48;
    if (index < 0 || index > 3)
      return -1;
    if (text_index(path, "u_snapshot") >= 0)
      return 8 + index;
    if (text_index(path, "u_chip_gen") >= 0)
      return 12 + index;
    at = text_index(path, "u_part");
    part = at < 0 ? -1 : int'(path.getc(at + 6)) - 48;
    if (part < 0 || part > 3 || index > 1 || text_index(path, "u_code_mem") < 0)
      return -1;
    return 2 * part + index;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok)
      fail(text);
  endfunction

  function automatic string record_text(logic [63:0] beat0, logic [63:0] beat1);
    return $sformatf("%016h %016h", beat0, beat1);
  endfunction

  class bus_request;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    bit at_once;
    logic [1:0] resp;
    bit done;

    function new(bit write, logic [15:0] addr, logic [31:0] data, logic [3:0] strb, bit at_once);
      this.write = write;
      this.addr = addr;
      this.data = data;
      this.strb = strb;
      this.at_once = at_once;
      resp = 2'bxx;
      done = 1'b0;
    endfunction
  endclass

  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    int arrival;
  } record_t;

  typedef struct {
    logic [4:0] offset;
    logic [31:0] data;
    int lo;
    int hi;
  } event_t;

  // one possible history of a channel, stepped sample by sample
  class chan_cand;
    trk_channel m;
    int next = 0;
    int drops = 0;
    int epochs = 0;
    int last_epoch = -1;
    int held_epoch = -1;
    bit owed_track = 1'b0;
    bit owed_snap = 1'b0;
    int owed_epoch = -1;
    int chosen[$];
    int slack_before[$];
    int slack_after[$];

    function chan_cand copy();
      chan_cand c;
      c = new();
      c.m = new m;
      c.next = next;
      c.drops = drops;
      c.epochs = epochs;
      c.last_epoch = last_epoch;
      c.held_epoch = held_epoch;
      c.owed_track = owed_track;
      c.owed_snap = owed_snap;
      c.owed_epoch = owed_epoch;
      c.chosen = chosen;
      c.slack_before = slack_before;
      c.slack_after = slack_after;
      return c;
    endfunction

    function void step();
      trk_sums_t sums;
      logic [15:0] s;
      logic dump;
      s = samples[next];
      if (next == mark_sample[0] || next == mark_sample[1])
        m.capture_snapshot();
      if (m.band)
        dump = m.process(s[7:4], s[3:0], sums);
      else
        dump = m.process(s[15:12], s[11:8], sums);
      if (dump) begin
        epochs++;
        last_epoch = next;
        if (m.last_dropped)
          drops++;
        else
          held_epoch = next;
      end
      next++;
    endfunction

    // stops early at the step limit and returns 0 there
    function bit run_to(int stop, bit limited = 1'b1);
      int bound;
      bound = limited && step_limit < stop ? step_limit : stop;
      while (next < bound)
        step();
      return next >= stop;
    endfunction
  endclass

  // expected behaviour of one channel, with the register writes whose sample is not yet known
  class chan_tracker;
    int part;
    int chan;
    trk_code_memory code;
    chan_cand cands[$];
    event_t events[$];
    record_t inbox[$];
    bit open_write = 1'b0;
    bit lost = 1'b0;
    int account_cut = -1;
    int tracking_checked = 0;
    int snapshots_checked = 0;
    int unchecked = 0;

    function new(int part, int chan, trk_code_memory code);
      this.part = part;
      this.chan = chan;
      this.code = code;
      reset(0);
    endfunction

    function void reset(int now);
      chan_cand c;
      c = new();
      c.m = new(part, chan, code);
      c.next = now;
      cands = {};
      cands.push_back(c);
      events = {};
      inbox = {};
      open_write = 1'b0;
      lost = 1'b0;
      account_cut = -1;
    endfunction

    function trk_channel model();
      return cands[0].m;
    endfunction

    function bit settled();
      return cands.size() == 1 && events.size() == 0 && !open_write;
    endfunction

    // a write that cannot change how the channel evolves is applied at once
    function bit write_is_static(logic [4:0] offset, logic [31:0] data);
      if (!settled())
        return 1'b0;
      if (!cands[0].m.enable)
        return offset != REG_CFG || !data[0];
      return offset == REG_CARR_PHASE || offset == REG_CODE_PHASE || offset == REG_CHIP
             || offset == REG_LFSR || offset == REG_STATUS;
    endfunction

    function void write_begin(logic [4:0] offset, logic [31:0] data, int lo);
      event_t e;
      if (write_is_static(offset, data)) begin
        foreach (cands[i]) begin
          void'(cands[i].run_to(lo));
          cands[i].m.write_register(offset, data);
        end
        return;
      end
      e.offset = offset;
      e.data = data;
      e.lo = lo;
      e.hi = -1;
      events.push_back(e);
      open_write = 1'b1;
    endfunction

    function void write_end(int hi);
      if (open_write)
        events[events.size() - 1].hi = hi;
      open_write = 1'b0;
    endfunction

    // expand every pending write over its window of samples
    function bit expand(int bound);
      chan_cand grown[$];
      chan_cand walker;
      chan_cand taken;
      int first;
      foreach (events[k])
        if (events[k].hi < 0 || events[k].hi > bound || events[k].hi >= step_limit)
          return 1'b0;
      foreach (events[k]) begin
        grown = {};
        foreach (cands[i]) begin
          first = events[k].lo > cands[i].next ? events[k].lo : cands[i].next;
          walker = cands[i].copy();
          void'(walker.run_to(first));
          for (int s = first; s <= (events[k].hi > first ? events[k].hi : first); s++) begin
            taken = walker.copy();
            taken.m.write_register(events[k].offset, events[k].data);
            taken.chosen.push_back(s);
            taken.slack_before.push_back(s - events[k].lo);
            taken.slack_after.push_back(events[k].hi - s);
            grown.push_back(taken);
            if (s < events[k].hi)
              walker.step();
          end
        end
        if (grown.size() > MAX_CANDIDATES) begin
          fail($sformatf("bench: channel %0d.%0d has %0d possible histories", part, chan,
                         grown.size()));
          lost = 1'b1;
          return 1'b0;
        end
        cands = grown;
      end
      events = {};
      return 1'b1;
    endfunction

    function void receive(logic [63:0] beat0, logic [63:0] beat1, int arrival);
      record_t r;
      r.beat0 = beat0;
      r.beat1 = beat1;
      r.arrival = arrival;
      inbox.push_back(r);
      service();
    endfunction

    // returns 0 while the head record cannot be decided yet
    function bit judge(record_t r);
      chan_cand kept[$];
      trk_record_t want;
      trk_record_t first_want;
      chan_cand option;
      bit snap;
      bit ahead;
      int b;
      int epochs;
      bit have_first;
      snap = r.beat0[63:62] == KIND_SNAP;
      b = int'(r.beat0[54]);
      if (lost) begin
        unchecked++;
        return 1'b1;
      end
      if (snap && mark_sample[b] < 0)
        return 1'b0;
      if (snap && mark_sample[b] + 1 > step_limit)
        return 1'b0;
      if (!snap && r.arrival > step_limit)
        return 1'b0;

      // a snapshot record shows the state at its mark, so writes placed after the mark wait
      ahead = snap;
      foreach (events[k])
        if (events[k].lo <= mark_sample[b])
          ahead = 1'b0;
      if (!ahead && !expand(r.arrival))
        return lost;
      have_first = 1'b0;
      first_want = '0;
      foreach (cands[i]) begin
        if (snap) begin
          void'(cands[i].run_to(mark_sample[b] + 1));
          if (!cands[i].m.snap_pending)
            continue;
          want = cands[i].m.take_snapshot(logic'(b));
          if (!have_first) begin
            first_want = want;
            have_first = 1'b1;
          end
          if (want.beat0 == r.beat0 && want.beat1 == r.beat1) begin
            reowe(cands[i], 1'b1);
            kept.push_back(cands[i]);
          end
          continue;
        end

        // the record left its holding register after its epoch, or after any later epoch
        // that found the register still full
        while (!cands[i].m.dump_full && cands[i].next < r.arrival)
          cands[i].step();
        if (!cands[i].m.dump_full)
          continue;
        forever begin
          option = cands[i].copy();
          want = option.m.take_dump();
          if (!have_first) begin
            first_want = want;
            have_first = 1'b1;
          end
          if (want.beat0 == r.beat0 && want.beat1 == r.beat1) begin
            reowe(option, 1'b0);
            kept.push_back(option);
          end
          epochs = cands[i].epochs;
          while (cands[i].epochs == epochs && cands[i].next < r.arrival - RECORD_MARGIN)
            cands[i].step();
          if (cands[i].epochs == epochs)
            break;
        end
      end
      checks++;
      if (kept.size() == 0) begin
        if (have_first)
          fail($sformatf("channel %0d.%0d %s record %s, model %s (%0d histories)", part, chan,
                         snap ? "snapshot" : "tracking", record_text(r.beat0, r.beat1),
                         record_text(first_want.beat0, first_want.beat1), cands.size()));
        else
          fail($sformatf("channel %0d.%0d unexpected %s record %s", part, chan,
                         snap ? "snapshot" : "tracking", record_text(r.beat0, r.beat1)));
        if (cands.size() > 1)
          lost = 1'b1;
        return 1'b1;
      end
      cands = kept;
      if (snap)
        snapshots_checked++;
      else
        tracking_checked++;
      return 1'b1;
    endfunction

    function void service();
      while (inbox.size() > 0) begin
        if (!judge(inbox[0]))
          return;
        void'(inbox.pop_front());
      end
    endfunction

    // first sample whose state before processing matches a snapshot record, or -1
    function int locate_mark(logic [63:0] beat0, logic [63:0] beat1, int lo, int hi);
      chan_cand walker;
      trk_snap_state_t seen;
      if (!settled() || lost || !cands[0].m.enable)
        return -1;
      if (cands[0].m.carrier_rate == 0 && cands[0].m.code_rate == 0)
        return -1;
      seen.carrier_phase = beat0[27:0];
      seen.code_phase = beat1[27:0];
      seen.chip_count = beat1[41:28];
      walker = cands[0].copy();
      if (walker.next > lo)
        return -1;
      void'(walker.run_to(lo, 1'b0));
      for (int s = lo; s <= hi && s < samples.size(); s++) begin
        if (walker.m.carrier_phase == seen.carrier_phase && walker.m.code_phase == seen.code_phase
            && (walker.m.band ? walker.m.count : {2'b0, walker.m.count[11:0]}) == seen.chip_count)
          return s;
        walker.step();
      end
      return -1;
    endfunction

    // The records that each history would still hold at the cut of an account, at most one
    // tracking and one snapshot record. Records of later epochs are judged as they come and owe
    // nothing.
    function bit owe(int cut);
      service();
      if (lost)
        return 1'b1;
      if (inbox.size() > 0 || open_write || (events.size() > 0 && !expand(cut)))
        return lost;
      account_cut = cut;
      foreach (cands[i])
        owe_at_cut(cands[i]);
      return 1'b1;
    endfunction

    function void owe_at_cut(chan_cand h);
      chan_cand ahead;
      ahead = h.copy();
      void'(ahead.run_to(account_cut));
      h.owed_track = ahead.m.dump_full;
      h.owed_snap = ahead.m.snap_pending;
      h.owed_epoch = ahead.held_epoch;
    endfunction

    // A history that has just given up a record owes what it would still hold at the cut. That
    // is more than nothing only where the record left before the cut and a later epoch came.
    function void reowe(chan_cand h, bit snap);
      if (snap)
        h.owed_snap = 1'b0;
      else
        h.owed_track = 1'b0;
      if (account_cut >= 0 && h.next < account_cut)
        owe_at_cut(h);
    endfunction

    // records owed by the history that owes least
    function int owed();
      int least;
      least = 2;
      if (lost)
        return 0;
      foreach (cands[i])
        if (int'(cands[i].owed_track) + int'(cands[i].owed_snap) < least)
          least = int'(cands[i].owed_track) + int'(cands[i].owed_snap);
      return least;
    endfunction

    function bit paid();
      return lost || (inbox.size() == 0 && owed() == 0);
    endfunction

    // Histories that still owe a record after the account's bound are dropped. The others held
    // nothing at the cut that is still to come, so they can run on to it.
    function void close_account(int bound, int cut);
      chan_cand kept[$];
      account_cut = -1;
      service();
      if (inbox.size() > 0) begin
        fail($sformatf("channel %0d.%0d: %0d records could not be checked", part, chan,
                       inbox.size()));
        return;
      end
      if (lost)
        return;
      foreach (cands[i])
        if (!cands[i].owed_track && !cands[i].owed_snap)
          kept.push_back(cands[i]);
      if (kept.size() > 0) begin
        cands = kept;
        foreach (cands[i])
          void'(cands[i].run_to(cut));
        return;
      end
      if (cands[0].owed_track)
        fail($sformatf("channel %0d.%0d: no record for the epoch at sample %0d within %0d cycles",
                       part, chan, cands[0].owed_epoch, bound));
      if (cands[0].owed_snap)
        fail($sformatf("channel %0d.%0d: snapshot record missing after %0d cycles", part, chan,
                       bound));
    endfunction
  endclass

endpackage
