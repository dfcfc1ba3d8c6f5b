// Untimed reference model of the row and verdict streams
class bfp_ref_model;

  localparam int SLOTS = bfp_pkg::FILTER_SLOTS;

  // filter words, kept through every reset
  logic [63:0] words [bfp_pkg::BANKS][bfp_pkg::BANK_WORDS];
  bit written [bfp_pkg::BANKS][bfp_pkg::BANK_WORDS];

  // configuration registers
  logic [31:0] seed_hash [SLOTS];
  logic [7:0] base [SLOTS];
  logic [3:0] size_code [SLOTS];
  bit column [SLOTS];
  logic [SLOTS-1:0] pushed;
  logic [SLOTS-1:0] enable;
  logic [15:0] window;
  logic [15:0] threshold;

  // row and sample numbering since the last core reset and restart
  longint row_number;
  longint sample_number;
  int counts [SLOTS];

  // enable vector waiting for its due row
  bit scheduled;
  logic [SLOTS-1:0] scheduled_vector;
  longint due_row;

  // bookkeeping for the bench
  longint windows_closed;
  longint enable_changes;
  longint reenables;
  longint last_sampled_row;
  int unwritten_probes;

  function new();
    foreach (words[bank, address]) begin
      words[bank][address] = '0;
      written[bank][address] = 0;
    end
    windows_closed = 0;
    enable_changes = 0;
    reenables = 0;
    unwritten_probes = 0;
    reset();
  endfunction

  static function logic [31:0] h3(logic [63:0] key);
    logic [31:0] result;
    result = '0;
    for (int index = 0; index < 64; index++) begin
      if (key[index]) result ^= bfp_h3_pkg::H3_MATRIX[index];
    end
    return result;
  endfunction

  function void restart();
    sample_number = 0;
    foreach (counts[slot]) counts[slot] = 0;
    scheduled = 0;
    scheduled_vector = '0;
    due_row = 0;
  endfunction

  // core reset: everything but the filter words
  function void reset();
    foreach (seed_hash[slot]) begin
      seed_hash[slot] = '0;
      base[slot] = '0;
      size_code[slot] = '0;
      column[slot] = 0;
    end
    pushed = '0;
    enable = '0;
    window = bfp_pkg::WINDOW_DEFAULT;
    threshold = bfp_pkg::THRESHOLD_DEFAULT;
    row_number = 0;
    last_sampled_row = -1;
    restart();
  endfunction

  function bit probe(int slot, logic [63:0] key0, logic [63:0] key1, bit counted);
    logic [31:0] hash;
    logic [7:0] mask;
    logic [7:0] address;
    logic [2:0] bank;
    logic [63:0] word;
    hash = h3(column[slot] ? key1 : key0) ^ seed_hash[slot];
    mask = (size_code[slot] >= 8) ? 8'hff : 8'((9'd1 << size_code[slot]) - 9'd1);
    bank = hash[2:0];
    address = base[slot] + (hash[10:3] & mask);
    if (counted && !written[bank][address]) unwritten_probes++;
    word = words[bank][address];
    return word[hash[16:11]] & word[hash[22:17]] & word[hash[28:23]];
  endfunction

  function void close_window();
    logic [SLOTS-1:0] vector;
    vector = pushed;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pushed[slot] && counts[slot] > int'(threshold)) vector[slot] = 1'b0;
      counts[slot] = 0;
    end
    scheduled = 1;
    scheduled_vector = vector;
    due_row = row_number + bfp_pkg::DUE_DISTANCE;
    windows_closed++;
  endfunction

  function bit row(logic [63:0] key0, logic [63:0] key1);
    bit keep;
    bit sampled;

    if (scheduled && row_number >= due_row) begin
      if (scheduled_vector != enable) enable_changes++;
      if ((scheduled_vector & ~enable) != '0) reenables++;
      enable = scheduled_vector;
      scheduled = 0;
    end
    sampled = (row_number % bfp_pkg::SAMPLE_INTERVAL) == 0;

    keep = 1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (enable[slot] && !probe(slot, key0, key1, 1)) keep = 0;
    end

    // statistics of a sampled row
    if (sampled) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pushed[slot] && probe(slot, key0, key1, 1)) counts[slot]++;
      end
      last_sampled_row = row_number;
      if (sample_number % longint'(window) == longint'(window) - 1) close_window();
      sample_number++;
    end

    row_number++;
    return keep;
  endfunction

  function void configure(logic [4:0] opcode, logic [255:0] payload);
    logic [63:0] data;
    logic [7:0] address;
    logic [2:0] bank;
    logic [3:0] slot;
    data = payload[63:0];
    address = payload[71:64];
    bank = payload[74:72];
    slot = payload[83:80];
    case (opcode)
      bfp_pkg::OP_WRITE_WORD: begin
        words[bank][address] = data;
        written[bank][address] = 1;
      end
      bfp_pkg::OP_SET_SEED: begin
        if (slot < SLOTS) seed_hash[slot] = h3(data);
      end
      bfp_pkg::OP_SET_FILTER: begin
        if (slot < SLOTS) begin
          base[slot] = data[7:0];
          size_code[slot] = data[11:8];
          column[slot] = data[12];
        end
      end
      bfp_pkg::OP_PUSH: begin
        if (slot < SLOTS) begin
          pushed[slot] = 1'b1;
          enable = pushed;
          restart();
        end
      end
      bfp_pkg::OP_CLEAR: begin
        pushed = '0;
        enable = '0;
        restart();
      end
      bfp_pkg::OP_SET_WINDOW: begin
        if (data[15:0] >= bfp_pkg::WINDOW_MIN) begin
          window = data[15:0];
          restart();
        end
      end
      bfp_pkg::OP_SET_THRESHOLD: begin
        threshold = data[15:0];
        restart();
      end
      default: ;
    endcase
  endfunction

  // one accepted beat; a verdict beat comes back for a row beat only
  function bit beat(logic [287:0] data, output logic [1:0] verdict);
    verdict = 2'b00;
    if (data[bfp_pkg::BEAT_CONFIG]) begin
      configure(data[bfp_pkg::BEAT_OPCODE_LSB +: bfp_pkg::OPCODE_BITS], data[255:0]);
      return 0;
    end
    if (!data[bfp_pkg::BEAT_ROW0_PRESENT]) return 0;
    verdict[0] = row(data[63:0], data[127:64]);
    if (data[bfp_pkg::BEAT_ROW1_PRESENT]) verdict[1] = row(data[191:128], data[255:192]);
    return 1;
  endfunction

endclass
