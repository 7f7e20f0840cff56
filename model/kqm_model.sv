// Kimbolton-QM reference model, written from the interface page

`timescale 1ns/1ps

package kqm_model_pkg;

  localparam int VOQS = 1024;
  localparam int CLASSES = 8;
  localparam int CHANNELS = 8;
  localparam int PAGES = 16384;
  localparam int PAGE_BYTES = 65536;
  localparam int BURST_BYTES = 2048;
  localparam int CMD_SLOTS = 16;
  localparam int EPOCHS = 4;
  localparam int BYTES_MAX = 16777215;
  localparam int LIMIT_CAP = 16760832;
  localparam int SOJOURN_MAX = 32767;

  // register addresses
  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h004;
  localparam int REG_FILL_THRESHOLD = 'h008;
  localparam int REG_STATUS = 'h00C;
  localparam int REG_DROPS = 'h010;
  localparam int REG_DEQ_DISCARDS = 'h014;
  localparam int REG_STALE_PICKS = 'h018;
  localparam int REG_OLD_COMPLETIONS = 'h01C;
  localparam int REG_FILL = 'h020;
  localparam int REG_COMMANDS = 'h024;
  localparam int REG_CLASS_BASE = 'h100;
  localparam int REG_CHANNEL_BASE = 'h200;
  localparam logic [31:0] ID_VALUE = 32'h4B514D01;

  function automatic int reg_rate(int c);
    return REG_CLASS_BASE + 16 * c;
  endfunction

  function automatic int reg_bound(int c);
    return REG_CLASS_BASE + 16 * c + 4;
  endfunction

  function automatic int reg_limit(int c);
    return REG_CLASS_BASE + 16 * c + 8;
  endfunction

  function automatic int reg_token_rate(int p);
    return REG_CHANNEL_BASE + 8 * p;
  endfunction

  function automatic int reg_token_depth(int p);
    return REG_CHANNEL_BASE + 8 * p + 4;
  endfunction

  // Byte limit of a class as the registers compute it
  function automatic int unsigned byte_limit(logic [15:0] rate, logic [31:0] bound);
    longint unsigned quotient;
    if (rate == 0)
      return LIMIT_CAP;
    quotient = longint'(bound) / longint'(rate);
    if (quotient > LIMIT_CAP)
      return LIMIT_CAP;
    return int'(quotient);
  endfunction

  function automatic logic [14:0] sojourn(int unsigned queued, logic [15:0] rate);
    longint unsigned product;
    product = (longint'(queued) * longint'(rate)) >> 10;
    if (product > SOJOURN_MAX)
      return 15'(SOJOURN_MAX);
    return 15'(product);
  endfunction

  // Field access
  typedef struct {
    int unsigned voq;
    int unsigned cls;
    int unsigned length;
    logic [15:0] ts;
  } arrival_t;

  typedef struct {
    int unsigned voq;
    int unsigned bytes;
    logic [15:0] head_ts;
  } dequeue_t;

  typedef struct {
    int unsigned voq;
    int unsigned page;
    int unsigned offset;
    int unsigned length;
    int unsigned channel;
    int unsigned slot;
    int unsigned epoch;
    int unsigned reserved;
  } command_t;

  function automatic logic [63:0] pack_arrival(arrival_t a);
    logic [63:0] d;
    d = '0;
    d[9:0] = a.voq[9:0];
    d[12:10] = a.cls[2:0];
    d[26:13] = a.length[13:0];
    d[42:27] = a.ts;
    return d;
  endfunction

  function automatic arrival_t unpack_arrival(logic [63:0] d);
    arrival_t a;
    a.voq = d[9:0];
    a.cls = d[12:10];
    a.length = d[26:13];
    a.ts = d[42:27];
    return a;
  endfunction

  function automatic logic [47:0] pack_dequeue(dequeue_t e);
    logic [47:0] d;
    d = '0;
    d[9:0] = e.voq[9:0];
    d[23:10] = e.bytes[13:0];
    d[39:24] = e.head_ts;
    return d;
  endfunction

  function automatic dequeue_t unpack_dequeue(logic [47:0] d);
    dequeue_t e;
    e.voq = d[9:0];
    e.bytes = d[23:10];
    e.head_ts = d[39:24];
    return e;
  endfunction

  function automatic command_t unpack_command(logic [63:0] d);
    command_t c;
    c.voq = d[9:0];
    c.page = d[23:10];
    c.offset = d[39:24];
    c.length = d[51:40];
    c.channel = d[54:52];
    c.slot = d[58:55];
    c.epoch = d[60:59];
    c.reserved = d[63:61];
    return c;
  endfunction

  function automatic logic [31:0] pack_completion(bit slot_valid, int unsigned slot, int unsigned epoch,
                                                  bit free_valid, int unsigned page);
    logic [31:0] d;
    d = '0;
    d[0] = slot_valid;
    d[4:1] = slot[3:0];
    d[6:5] = epoch[1:0];
    d[7] = free_valid;
    d[21:8] = page[13:0];
    return d;
  endfunction

  // Register map: reset values, writable bits, holes
  class kqm_reg_map;

    static function bit exists(int addr);
      int a;
      a = addr & 'hFFC;
      if (a <= REG_COMMANDS)
        return 1;
      if (a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES)
        return (a & 'hF) != 'hC;
      if (a >= REG_CHANNEL_BASE && a < REG_CHANNEL_BASE + 8 * CHANNELS)
        return 1;
      return 0;
    endfunction

    static function logic [31:0] reset_value(int addr);
      int a;
      a = addr & 'hFFC;
      if (a == REG_ID)
        return ID_VALUE;
      if (a == REG_FILL_THRESHOLD)
        return 32'hFFFFFFFF;
      if (a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES && (a & 'hF) == 8)
        return LIMIT_CAP;
      if (a >= REG_CHANNEL_BASE && a < REG_CHANNEL_BASE + 8 * CHANNELS)
        return (a & 4) ? 32'h2000 : 32'h0100;
      return 0;
    endfunction

    // Bits that a write stores and a read returns
    static function logic [31:0] write_mask(int addr);
      int a;
      a = addr & 'hFFC;
      if (a == REG_CTRL)
        return 32'h00000F01;
      if (a == REG_FILL_THRESHOLD)
        return 32'hFFFFFFFF;
      if (a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES) begin
        if ((a & 'hF) == 0)
          return 32'h0000FFFF;
        if ((a & 'hF) == 4)
          return 32'hFFFFFFFF;
        return 0;
      end
      if (a >= REG_CHANNEL_BASE && a < REG_CHANNEL_BASE + 8 * CHANNELS)
        return (a & 4) ? 32'h00FFFFFF : 32'h0000FFFF;
      return 0;
    endfunction

  endclass

  // Configuration in force in the core and memory domains
  class kqm_config;
    bit evict_enable;
    int unsigned ts_shift;
    logic [31:0] fill_threshold;
    logic [15:0] rate[CLASSES];
    logic [31:0] bound[CLASSES];
    logic [15:0] token_rate[CHANNELS];
    logic [23:0] token_depth[CHANNELS];

    function new();
      reset();
    endfunction

    function void reset();
      evict_enable = 0;
      ts_shift = 0;
      fill_threshold = 32'hFFFFFFFF;
      foreach (rate[c]) begin
        rate[c] = 0;
        bound[c] = 0;
      end
      foreach (token_rate[p]) begin
        token_rate[p] = 16'h0100;
        token_depth[p] = 24'h002000;
      end
    endfunction

    function int unsigned limit(int c);
      return byte_limit(rate[c], bound[c]);
    endfunction

    function kqm_config copy();
      kqm_config other;
      other = new();
      other.evict_enable = evict_enable;
      other.ts_shift = ts_shift;
      other.fill_threshold = fill_threshold;
      other.rate = rate;
      other.bound = bound;
      other.token_rate = token_rate;
      other.token_depth = token_depth;
      return other;
    endfunction

    // Apply an APB write of one register
    function void write(int addr, logic [31:0] data);
      int a;
      int index;
      a = addr & 'hFFC;
      if (a == REG_CTRL) begin
        evict_enable = data[0];
        ts_shift = data[11:8];
      end else if (a == REG_FILL_THRESHOLD) begin
        fill_threshold = data;
      end else if (a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES) begin
        index = (a - REG_CLASS_BASE) / 16;
        if ((a & 'hF) == 0)
          rate[index] = data[15:0];
        else if ((a & 'hF) == 4)
          bound[index] = data;
      end else if (a >= REG_CHANNEL_BASE && a < REG_CHANNEL_BASE + 8 * CHANNELS) begin
        index = (a - REG_CHANNEL_BASE) / 8;
        if (a & 4)
          token_depth[index] = data[23:0];
        else
          token_rate[index] = data[15:0];
      end
    endfunction

    // Value that a read of a configuration register returns
    function logic [31:0] read(int addr);
      int a;
      int index;
      a = addr & 'hFFC;
      if (a == REG_ID)
        return ID_VALUE;
      if (a == REG_CTRL)
        return {20'b0, 4'(ts_shift), 7'b0, evict_enable};
      if (a == REG_FILL_THRESHOLD)
        return fill_threshold;
      if (a >= REG_CLASS_BASE && a < REG_CLASS_BASE + 16 * CLASSES) begin
        index = (a - REG_CLASS_BASE) / 16;
        if ((a & 'hF) == 0)
          return {16'b0, rate[index]};
        if ((a & 'hF) == 4)
          return bound[index];
        if ((a & 'hF) == 8)
          return limit(index);
        return 0;
      end
      if (a >= REG_CHANNEL_BASE && a < REG_CHANNEL_BASE + 8 * CHANNELS) begin
        index = (a - REG_CHANNEL_BASE) / 8;
        if (a & 4)
          return {8'b0, token_depth[index]};
        return {16'b0, token_rate[index]};
      end
      return 0;
    endfunction

  endclass

  // Queue words, admission and dequeue updates.
  //
  // Queued bytes (on-chip plus off-chip) follow from arrivals and dequeues
  // alone, because a move between on-chip and off-chip leaves the sum alone,
  // so every verdict is predicted exactly. The split is seen only in FILL and
  // in the length of eviction commands. We apply a move when its command is
  // seen on the east port, which is later than the block applies it, so a
  // queue dequeued while eviction runs is marked raced and only bounded.
  class kqm_queue_model;
    int unsigned queued[VOQS];
    int unsigned offchip[VOQS];
    logic [15:0] head_ts[VOQS];
    bit raced[VOQS];
    bit dequeued[VOQS];
    longint unsigned admitted[VOQS];
    longint unsigned evicted[VOQS];
    bit underflow;
    longint unsigned drops;
    longint unsigned arrivals;

    function new();
      reset();
    endfunction

    // Core reset: every queue word cleared
    function void reset();
      foreach (queued[v]) begin
        queued[v] = 0;
        offchip[v] = 0;
        head_ts[v] = 0;
        raced[v] = 0;
        dequeued[v] = 0;
        admitted[v] = 0;
        evicted[v] = 0;
      end
      drops = 0;
      arrivals = 0;
    endfunction

    function int unsigned onchip(int v);
      return queued[v] - offchip[v];
    endfunction

    function logic [15:0] verdict(int v, int unsigned limit, logic [15:0] rate);
      return {queued[v] > limit, sojourn(queued[v], rate)};
    endfunction

    // Judge one accepted descriptor and apply it
    function logic [15:0] arrive(logic [63:0] desc, int unsigned limit, logic [15:0] rate);
      arrival_t a;
      logic [15:0] result;
      a = unpack_arrival(desc);
      result = verdict(a.voq, limit, rate);
      apply_arrival(desc, result[15]);
      return result;
    endfunction

    function void apply_arrival(logic [63:0] desc, bit drop);
      arrival_t a;
      longint unsigned sum;
      a = unpack_arrival(desc);
      arrivals++;
      if (drop) begin
        drops++;
        return;
      end
      if (queued[a.voq] == 0)
        head_ts[a.voq] = a.ts;
      sum = longint'(queued[a.voq]) + a.length;
      queued[a.voq] = (sum > BYTES_MAX) ? BYTES_MAX : int'(sum);
      admitted[a.voq] += a.length;
    endfunction

    // Off-chip bytes first, then on-chip; an underflow zeroes both
    function void dequeue(logic [47:0] event_word, bit evicting);
      dequeue_t e;
      int unsigned from_offchip;
      int unsigned rest;
      e = unpack_dequeue(event_word);
      dequeued[e.voq] = 1;
      if (evicting)
        raced[e.voq] = 1;
      from_offchip = (e.bytes < offchip[e.voq]) ? e.bytes : offchip[e.voq];
      rest = e.bytes - from_offchip;
      if (rest > onchip(e.voq)) begin
        queued[e.voq] = 0;
        offchip[e.voq] = 0;
        underflow = 1;
      end else begin
        queued[e.voq] -= e.bytes;
        offchip[e.voq] -= from_offchip;
      end
      head_ts[e.voq] = e.head_ts;
    endfunction

    // An eviction command seen on the east port
    function string evict(int v, int unsigned length);
      evicted[v] += length;
      if (evicted[v] > admitted[v])
        return $sformatf("VOQ %0d has %0d bytes in eviction commands but only %0d admitted",
                         v, evicted[v], admitted[v]);
      if (offchip[v] + length > queued[v]) begin
        if (!raced[v])
          return $sformatf("VOQ %0d: a command of %0d bytes with only %0d on-chip bytes queued",
                           v, length, onchip(v));
        offchip[v] = queued[v];
        return "";
      end
      offchip[v] += length;
      return "";
    endfunction

    // Bounds of FILL while nothing is in flight
    function void fill_bounds(output longint unsigned low, output longint unsigned high);
      low = 0;
      high = 0;
      foreach (queued[v]) begin
        high += queued[v];
        if (raced[v]) begin
          if (queued[v] > evicted[v])
            low += queued[v] - evicted[v];
        end else begin
          low += onchip(v);
        end
      end
      if (low > 32'hFFFFFFFF)
        low = 32'hFFFFFFFF;
      if (high > 32'hFFFFFFFF)
        high = 32'hFFFFFFFF;
    endfunction

    // Every queue that was never dequeued has had all of its bytes evicted
    function string check_all_evicted();
      foreach (queued[v]) begin
        if (!dequeued[v] && evicted[v] != admitted[v])
          return $sformatf("VOQ %0d: %0d bytes admitted, %0d bytes evicted", v, admitted[v], evicted[v]);
      end
      return "";
    endfunction

    // Eviction stopped and every move accounted for: the split is exact again
    function void settle();
      foreach (raced[v]) begin
        if (raced[v] && offchip[v] > queued[v])
          offchip[v] = queued[v];
      end
    endfunction

  endclass

  // Eviction command rules on the east port: pages, lists, tokens, slots
  class kqm_hbm_model;
    int owner[PAGES];
    bit has_tail[VOQS];
    int unsigned tail_page[VOQS];
    int unsigned tail_end[VOQS];
    int unsigned closed[$];
    bit slot_busy[CMD_SLOTS];
    int unsigned epoch;
    longint tokens[CHANNELS];
    longint token_rate[CHANNELS];
    longint token_depth[CHANNELS];
    longint unsigned commands;

    function new();
      foreach (token_rate[p]) begin
        token_rate[p] = 'h100;
        token_depth[p] = 'h2000;
      end
      epoch = 0;
      reset_pages();
      reset_engine();
    endfunction

    // Core reset: the memory domain starts with every page free and no tails
    function void reset_pages();
      foreach (owner[p])
        owner[p] = -1;
      foreach (has_tail[v]) begin
        has_tail[v] = 0;
        tail_page[v] = 0;
        tail_end[v] = 0;
      end
      closed.delete();
    endfunction

    // Any reset of the engine clears slots and token buckets
    function void reset_engine();
      foreach (slot_busy[s])
        slot_busy[s] = 0;
      foreach (tokens[p])
        tokens[p] = 0;
    endfunction

    // Epoch at the end of a reset of the engine
    function void end_reset(bit both_low);
      if (both_low)
        epoch = 0;
      else
        epoch = (epoch + 1) % EPOCHS;
    endfunction

    // One clk_mem cycle of token fill, in 1/256 byte
    function void tick();
      foreach (tokens[p]) begin
        tokens[p] += token_rate[p];
        if (tokens[p] > token_depth[p] * 256)
          tokens[p] = token_depth[p] * 256;
      end
    endfunction

    function void set_tokens(int p, logic [15:0] rate, logic [23:0] depth);
      token_rate[p] = rate;
      token_depth[p] = depth;
    endfunction

    // Check one command taken on the east port and record it. The first
    // rule broken is returned, and the command is recorded all the same so
    // that one fault does not hide the next.
    function string command(logic [63:0] word);
      command_t c;
      string message;
      c = unpack_command(word);
      commands++;
      message = "";
      if (c.reserved != 0)
        message = $sformatf("reserved bits %0d set in command %h", c.reserved, word);
      else if (c.length < 1 || c.length > BURST_BYTES)
        message = $sformatf("length %0d out of range in command %h", c.length, word);
      else if (c.offset + c.length > PAGE_BYTES)
        message = $sformatf("command crosses page %0d: offset %0d length %0d", c.page, c.offset, c.length);
      else if (c.channel != c.page % CHANNELS)
        message = $sformatf("channel %0d is not page[2:0] of page %0d", c.channel, c.page);
      else if (c.epoch != epoch)
        message = $sformatf("epoch %0d, expected %0d", c.epoch, epoch);
      else if (slot_busy[c.slot])
        message = $sformatf("slot %0d reused before its completion", c.slot);
      else if (tokens[c.channel] < BURST_BYTES * 256)
        message = $sformatf("channel %0d issued with %0d.%0d tokens", c.channel,
                            tokens[c.channel] / 256, (tokens[c.channel] % 256) * 100 / 256);

      if (message == "") begin
        if (has_tail[c.voq] && tail_end[c.voq] < PAGE_BYTES) begin
          if (c.page != tail_page[c.voq] || c.offset != tail_end[c.voq])
            message = $sformatf("VOQ %0d continues at page %0d offset %0d, expected page %0d offset %0d",
                                c.voq, c.page, c.offset, tail_page[c.voq], tail_end[c.voq]);
        end else begin
          if (c.offset != 0)
            message = $sformatf("VOQ %0d starts page %0d at offset %0d", c.voq, c.page, c.offset);
          else if (owner[c.page] >= 0)
            message = $sformatf("VOQ %0d takes page %0d, which VOQ %0d still uses", c.voq, c.page, owner[c.page]);
        end
      end

      owner[c.page] = c.voq;
      has_tail[c.voq] = 1;
      tail_page[c.voq] = c.page;
      tail_end[c.voq] = c.offset + c.length;
      if (tail_end[c.voq] >= PAGE_BYTES)
        closed.push_back(c.page);
      slot_busy[c.slot] = 1;
      tokens[c.channel] -= longint'(c.length) * 256;
      return message;
    endfunction

    // A completion of the current epoch returns its slot
    function void complete(int unsigned slot, int unsigned cmd_epoch);
      if (cmd_epoch == epoch)
        slot_busy[slot] = 0;
    endfunction

    // The HBM side frees a page that its queue has left
    function void free_page(int unsigned page);
      owner[page] = -1;
    endfunction

    function int busy_slots();
      int n;
      n = 0;
      foreach (slot_busy[s])
        n += slot_busy[s];
      return n;
    endfunction

  endclass

endpackage
