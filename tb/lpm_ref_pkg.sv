package lpm_ref_pkg;

  // SIZES
  localparam int KEYS = 8;
  localparam int BANKS = (KEYS + 1) / 2;
  localparam int FIELD = (128 / KEYS < 16) ? 128 / KEYS : 16;
  localparam int SLICES = 4;
  localparam int DEPTH = 64;                    // write log entries for each slice
  localparam realtime HELD = 1.0e15;            // deadline of a write held by a core reset

  // table sets
  localparam int MODEL = 0;                     // what the block holds
  localparam int PLAN = 1;                      // what software means to write

  // SELECT CODES
  localparam logic [3:0] SELECT_BUCKET = 4'd0;
  localparam logic [3:0] SELECT_INTERVAL = 4'd6;
  localparam logic [3:0] SELECT_ATTRIBUTE = 4'd7;
  localparam logic [3:0] SELECT_BEHAVIOR = 4'd9;
  localparam logic [3:0] SELECT_MEMBER = 4'd11;
  localparam logic [3:0] SELECT_CONFIG = 4'd12;

  // STATUS
  localparam logic [3:0] HIT = 4'b0001;
  localparam logic [3:0] BUCKET_MISS = 4'b0010;
  localparam logic [3:0] BELOW_FIRST = 4'b0100;
  localparam logic [3:0] NO_LOCATOR = 4'b1000;

  // lookup details, for coverage counts
  localparam int DETAIL_KEY_EQUAL = 1;
  localparam int DETAIL_FIRST_KEY = 2;
  localparam int DETAIL_LAST_KEY = 4;
  localparam int DETAIL_NO_FUNCTION = 8;
  localparam int DETAIL_LONG_FUNCTION = 16;
  localparam int DETAIL_WRAP = 32;
  localparam int DETAIL_FUNCTION_LOW = 64;
  localparam int DETAIL_OFFSET_LOW = 128;

  function automatic bit stores(logic [3:0] select);
    return select == SELECT_BUCKET || (select >= 4'd1 && select <= 4'(BANKS)) || select == SELECT_INTERVAL
           || select == SELECT_ATTRIBUTE || select == SELECT_BEHAVIOR || select == SELECT_MEMBER
           || select == SELECT_CONFIG;
  endfunction

  function automatic logic [7:0] row_of(logic [3:0] select, logic [7:0] address);
    return (select == SELECT_CONFIG) ? 8'd0 : address;
  endfunction

  // BUCKET AND FUNCTION BITS
  // Destination bits past bit 0 read as zero.
  function automatic logic [7:0] bucket_index(logic [127:0] destination, logic [2:0] algorithm, int offset);
    logic [7:0] index;
    int position;
    index = {algorithm, 5'd0};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      position = 127 - offset - bit_index;
      if (position >= 0)
        index[4 - bit_index] = destination[position];
    end
    return index;
  endfunction

  function automatic logic [7:0] function_bits(logic [127:0] destination, int prefix, int length);
    logic [7:0] value;
    int position;
    value = 8'd0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      position = 127 - prefix - bit_index;
      value = {value[6:0], (position >= 0) ? destination[position] : 1'b0};
    end
    return value;
  endfunction

  // PATH AND LOOKUP RESULT
  typedef struct packed {
    logic [7:0] bucket;
    logic [7:0] row;
    logic [7:0] locator_index;
    logic [7:0] behavior;
    logic [7:0] group;
  } table_path;

  typedef struct packed {
    logic [63:0] result;
    logic [3:0] missing_select;                 // first row on the path that was never written
    logic [7:0] missing_address;
    int detail;
  } lookup_outcome;

  class lpm_model;

    // TABLES
    logic [127:0] rows [2][SLICES][16][256];
    bit known [2][SLICES][16][256];

    // WRITE LOG
    // Accepted writes that may not have taken effect yet, oldest first.
    logic [3:0] log_select [SLICES][DEPTH];
    logic [7:0] log_address [SLICES][DEPTH];
    logic [127:0] log_data [SLICES][DEPTH];
    realtime log_time [SLICES][DEPTH];
    realtime log_deadline [SLICES][DEPTH];
    bit log_accepted [SLICES][DEPTH];
    int log_head [SLICES];
    int log_count [SLICES];

    function void clear();
      for (int set = 0; set < 2; set++)
        for (int slice = 0; slice < SLICES; slice++)
          for (int select = 0; select < 16; select++)
            for (int row = 0; row < 256; row++) begin
              rows[set][slice][select][row] = '0;
              known[set][slice][select][row] = 1'b0;
            end
      for (int slice = 0; slice < SLICES; slice++) begin
        log_head[slice] = 0;
        log_count[slice] = 0;
      end
    endfunction

    function void store(int set, int slice, logic [3:0] select, logic [7:0] address, logic [127:0] data);
      if (stores(select)) begin
        rows[set][slice][select][row_of(select, address)] = data;
        known[set][slice][select][row_of(select, address)] = 1'b1;
      end
    endfunction

    // LOG ACCESS
    function int log_slot(int slice, int index);
      return (log_head[slice] + index) % DEPTH;
    endfunction

    function bit log_push(int slice, logic [3:0] select, logic [7:0] address, logic [127:0] data,
                                    realtime at, realtime deadline);
      int slot;
      if (log_count[slice] == DEPTH)
        return 1'b0;
      slot = log_slot(slice, log_count[slice]);
      log_select[slice][slot] = select;
      log_address[slice][slot] = address;
      log_data[slice][slot] = data;
      log_time[slice][slot] = at;
      log_deadline[slice][slot] = deadline;
      log_accepted[slice][slot] = 1'b0;
      log_count[slice]++;
      return 1'b1;
    endfunction

    // The newest entry waits for its trailer status, and a busy frame removes it.
    function void log_resolve(int slice, bit accepted);
      if (log_count[slice] == 0)
        return;
      if (accepted)
        log_accepted[slice][log_slot(slice, log_count[slice] - 1)] = 1'b1;
      else
        log_count[slice]--;
    endfunction

    function void log_retire(int slice, int count);
      for (int index = 0; index < count && log_count[slice] > 0; index++) begin
        int slot;
        slot = log_head[slice];
        store(MODEL, slice, log_select[slice][slot], log_address[slice][slot], log_data[slice][slot]);
        log_head[slice] = (log_head[slice] + 1) % DEPTH;
        log_count[slice]--;
      end
    endfunction

    // writes whose trailer came before a request at this time
    function int log_before(int slice, realtime at);
      int count;
      count = 0;
      while (count < log_count[slice] && log_time[slice][log_slot(slice, count)] < at)
        count++;
      return count;
    endfunction

    // writes that must have taken effect for a request at this time
    function int log_forced(int slice, realtime at);
      int count;
      count = 0;
      for (int index = 0; index < log_count[slice]; index++)
        if (log_deadline[slice][log_slot(slice, index)] < at)
          count = index + 1;
      return count;
    endfunction

    function bit log_pending_status(int slice, realtime at);
      for (int index = 0; index < log_count[slice]; index++)
        if (log_time[slice][log_slot(slice, index)] < at && !log_accepted[slice][log_slot(slice, index)])
          return 1'b1;
      return 1'b0;
    endfunction

    function int log_leading_accepted(int slice, int limit);
      int count;
      count = 0;
      while (count < limit && count < log_count[slice] && log_accepted[slice][log_slot(slice, count)])
        count++;
      return count;
    endfunction

    // A core reset holds every waiting write until the release, when its bound starts again.
    function void log_hold();
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < log_count[slice]; index++)
          log_deadline[slice][log_slot(slice, index)] = HELD;
    endfunction

    function void log_release(realtime deadline);
      for (int slice = 0; slice < SLICES; slice++)
        for (int index = 0; index < log_count[slice]; index++)
          if (log_deadline[slice][log_slot(slice, index)] >= HELD)
            log_deadline[slice][log_slot(slice, index)] = deadline;
    endfunction

    // A row as seen after the first `depth` logged writes of the slice.
    function bit read_row(int set, int slice, logic [3:0] select, logic [7:0] address, int depth,
                                    output logic [127:0] data);
      logic [7:0] row;
      bit found;
      row = row_of(select, address);
      data = rows[set][slice][select][row];
      found = known[set][slice][select][row];
      if (set == MODEL)
        for (int index = 0; index < depth; index++) begin
          int slot;
          slot = log_slot(slice, index);
          if (log_select[slice][slot] == select && row_of(select, log_address[slice][slot]) == row) begin
            data = log_data[slice][slot];
            found = 1'b1;
          end
        end
      return found;
    endfunction

    // FLOW HASH
    function logic [31:0] flow_hash(logic [287:0] request);
      logic [31:0] crc;
      logic feedback;
      crc = 32'hFFFF_FFFF;
      for (int index = 287; index >= 12; index--) begin
        feedback = crc[31] ^ request[index];
        crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
      end
      return crc;
    endfunction

    // A row on the path of a lookup, or else that row is named as missing.
    function bit path_row(int set, int slice, logic [3:0] select, logic [7:0] address, int depth,
                          output logic [127:0] data, inout lookup_outcome outcome);
      if (read_row(set, slice, select, address, depth, data))
        return 1'b1;
      outcome.missing_select = select;
      outcome.missing_address = address;
      return 1'b0;
    endfunction

    // LOOKUP
    // Returns 0 when a row on the path was never written.
    function bit lookup(int set, int slice, logic [287:0] request, logic [31:0] hash, int depth,
                                  output lookup_outcome outcome);
      logic [127:0] destination;
      logic [8:0] tag;
      logic [2:0] slot;
      logic [127:0] data;
      logic [6:0] offset;
      table_path path;
      logic [63:0] locator;
      logic [63:0] key;
      int j;
      bit equal;
      int prefix;
      int length;
      logic [7:0] base;
      logic [7:0] function_value;
      logic [15:0] code;
      logic [15:0] member;

      destination = request[287:160];
      tag = request[8:0];
      slot = hash[2:0];
      outcome = '0;

      // configuration
      if (!path_row(set, slice, SELECT_CONFIG, 8'd0, depth, data, outcome))
        return 1'b0;
      offset = data[6:0];

      // bucket select
      path.bucket = bucket_index(destination, request[11:9], int'(offset));
      if (int'(offset) > 123)
        outcome.detail |= DETAIL_OFFSET_LOW;
      if (!path_row(set, slice, SELECT_BUCKET, path.bucket, depth, data, outcome))
        return 1'b0;
      if (!data[8]) begin
        outcome.result = {tag, BUCKET_MISS, 48'd0, slot};
        return 1'b1;
      end
      path.row = data[7:0];

      // locator match
      locator = destination[127:64];
      j = -1;
      equal = 1'b0;
      for (int bank = 1; bank <= BANKS; bank++) begin
        if (!path_row(set, slice, 4'(bank), path.row, depth, data, outcome))
          return 1'b0;
        for (int half = 0; half < 2; half++)
          if (2 * bank - 2 + half < KEYS) begin
            key = data[64 * half +: 64];
            if (key <= locator) begin
              j = 2 * bank - 2 + half;
              equal = (key == locator);
            end
          end
      end
      if (j < 0) begin
        outcome.result = {tag, BELOW_FIRST, 48'd0, slot};
        return 1'b1;
      end
      if (equal)
        outcome.detail |= DETAIL_KEY_EQUAL;
      if (j == 0)
        outcome.detail |= DETAIL_FIRST_KEY;
      if (j == KEYS - 1)
        outcome.detail |= DETAIL_LAST_KEY;

      // interval
      if (!path_row(set, slice, SELECT_INTERVAL, path.row, depth, data, outcome))
        return 1'b0;
      if (!data[FIELD * j + 8]) begin
        outcome.result = {tag, NO_LOCATOR, 48'd0, slot};
        return 1'b1;
      end
      path.locator_index = data[FIELD * j +: 8];

      // attribute and function bits
      if (!path_row(set, slice, SELECT_ATTRIBUTE, path.locator_index, depth, data, outcome))
        return 1'b0;
      prefix = int'(data[6:0]);
      length = int'(data[11:8]);
      base = data[23:16];
      if (length == 0)
        outcome.detail |= DETAIL_NO_FUNCTION;
      if (length > 8) begin
        length = 8;
        outcome.detail |= DETAIL_LONG_FUNCTION;
      end
      if (prefix + length > 128)
        outcome.detail |= DETAIL_FUNCTION_LOW;
      function_value = function_bits(destination, prefix, length);
      if (int'(base) + int'(function_value) > 255)
        outcome.detail |= DETAIL_WRAP;
      path.behavior = base + function_value;

      // behavior
      if (!path_row(set, slice, SELECT_BEHAVIOR, path.behavior, depth, data, outcome))
        return 1'b0;
      code = data[15:0];
      path.group = data[23:16];

      // member
      if (!path_row(set, slice, SELECT_MEMBER, path.group, depth, data, outcome))
        return 1'b0;
      member = data[16 * slot +: 16];

      outcome.result = {tag, HIT, code, member, path.locator_index, path.group, slot};
      return 1'b1;
    endfunction

  endclass

endpackage
