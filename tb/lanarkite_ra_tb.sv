// Self-checking top-level testbench of lanarkite_ra
`timescale 1ns / 1ps

module lanarkite_ra_tb;

  localparam int RECORD_WORDS = 128;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_STREAM = 65536;
  localparam int MAX_FRAME = 8192;
  localparam int MISS_LIMIT = 25;
  localparam int STALL_LIMIT = 100000;

  // register addresses
  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] NTB = 7'h03;
  localparam logic [6:0] BUDGET = 7'h04;
  localparam logic [6:0] TILE_BLOCKS = 7'h05;
  localparam logic [6:0] BLOCKS_CODED = 7'h06;
  localparam logic [6:0] BLOCKS_EMPTY = 7'h07;
  localparam logic [6:0] FRAMING_ERRORS = 7'h08;
  localparam logic [6:0] SITOUTS = 7'h09;
  localparam logic [6:0] MD_ADDR = 7'h0A;
  localparam logic [6:0] MD_DATA = 7'h0B;
  localparam logic [6:0] RING_DROPS = 7'h0C;
  localparam logic [6:0] WEIGHT0 = 7'h10;
  localparam logic [6:0] MB0 = 7'h14;

  // clocks
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // design under test
  logic coef_valid;
  logic coef_ready;
  logic [63:0] coef_data;
  logic [23:0] coef_desc;
  logic coef_last;
  logic pkt_valid;
  logic pkt_ready;
  logic [31:0] pkt_data;
  logic pkt_last;
  logic pkt_header;
  logic [1:0] pkt_bytes;
  logic pkt_restart;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  lanarkite_ra dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .coef_desc(coef_desc),
    .coef_last(coef_last),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_data(pkt_data),
    .pkt_last(pkt_last),
    .pkt_header(pkt_header),
    .pkt_bytes(pkt_bytes),
    .pkt_restart(pkt_restart),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // A netlist has no parameters, so the coder count is set only when NUM_CODERS is defined.
`ifdef NUM_CODERS
  defparam dut.NUM_CODERS = `NUM_CODERS;
`endif

  // case vectors
  string test_name;
  string case_dir;
  string records_file;
  logic [103:0] beats [MAX_BEATS];
  logic [31:0] records [MAX_RECORDS * RECORD_WORDS];
  logic [39:0] ring_config [1024];
  logic [39:0] stream [MAX_STREAM];
  logic [31:0] meta [64];
  int beat_count;
  int block_count;
  int phase_count;
  int stream_length;
  int resume_count;
  int config_count;
  int num_coders;
  bit exact_mode;

  // misses
  int misses;
  int misses_printed;

  function automatic void miss(input string text);
    misses++;
    if (misses_printed < MISS_LIMIT) begin
      misses_printed++;
      $display("MISS %0d ns: %s", $time, text);
    end
  endfunction

  // ends a run that cannot go on
  task automatic abandon(input string text);
    miss(text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  // small random source, deterministic per run
  logic [31:0] lfsr;

  function automatic int unsigned next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // record access
  function automatic logic [31:0] rec(input int block, input int word);
    return records[block * RECORD_WORDS + word];
  endfunction

  function automatic logic [23:0] desc_of(input int block);
    return rec(block, 0)[23:0];
  endfunction

  function automatic int mb_of(input int block);
    return int'(rec(block, 0)[27:24]);
  endfunction

  function automatic bit first_of_tile(input int block);
    return desc_of(block)[22];
  endfunction

  function automatic bit last_of_precinct(input int block);
    return desc_of(block)[23];
  endfunction

  function automatic bit resume_mark(input int block);
    return rec(block, 0)[28];
  endfunction

  function automatic int band_of(input int block);
    return int'(desc_of(block)[15:14]);
  endfunction

  function automatic int row_of(input int block);
    return int'(desc_of(block)[18:16]);
  endfunction

  function automatic int column_of(input int block);
    return int'(desc_of(block)[21:19]);
  endfunction

  function automatic int candidate_length(input int block, input int plane);
    return int'(rec(block, 48 + 4 * plane)[11:0]);
  endfunction

  function automatic bit candidate_coded(input int block, input int plane);
    return rec(block, 48 + 4 * plane)[30];
  endfunction

  function automatic bit candidate_dropped(input int block, input int plane);
    return rec(block, 48 + 4 * plane)[31];
  endfunction

  function automatic logic [31:0] candidate_crc(input int block, input int plane);
    return rec(block, 49 + 4 * plane);
  endfunction

  // selection formulas
  function automatic longint share_of(input int block, input longint budget);
    longint product;
    longint value;
    product = longint'(rec(block, 1));
    if (product == 0) return 4095;
    value = (16 * budget) / product;
    return (value > 4095) ? 4095 : value;
  endfunction

  function automatic int start_plane(input int block, input longint budget);
    int mb;
    mb = mb_of(block);
    for (int p = 0; p < mb; p++) begin
      if (budget >= longint'(rec(block, 32 + p))) return p;
    end
    return mb - 1;
  endfunction

  function automatic int window_base(input int block, input longint budget);
    int base;
    int mb;
    mb = mb_of(block);
    base = start_plane(block, budget) - (num_coders - 1) / 2;
    if (base > mb - num_coders) base = mb - num_coders;
    if (base < 0) base = 0;
    return base;
  endfunction

  function automatic int window_size(input int block, input longint budget);
    int base;
    base = window_base(block, budget);
    return (base + num_coders > mb_of(block)) ? mb_of(block) - base : num_coders;
  endfunction

  function automatic bit fits(input int block, input int plane, input longint budget);
    longint limit;
    int length;
    limit = share_of(block, budget);
    length = candidate_length(block, plane);
    return candidate_coded(block, plane) && !candidate_dropped(block, plane) && length <= limit
           && longint'(length) <= budget;
  endfunction

  // finest fitting plane from base + skip upwards, -1 if none
  function automatic int finest_fit(input int block, input longint budget, input int skip);
    int base;
    int size;
    base = window_base(block, budget);
    size = window_size(block, budget);
    for (int q = base + skip; q < base + size; q++) begin
      if (fits(block, q, budget)) return q;
    end
    return -1;
  endfunction

  // A block starts once MIN_FREE_CODERS coders have a free half, and the planes left out are the finest
  // ones of the window. This is the only place that holds the sit-out rule.
  localparam int MIN_FREE_CODERS = 1;

  function automatic int window_left_out(input int size);
    return (size > MIN_FREE_CODERS) ? size - MIN_FREE_CODERS : 0;
  endfunction

  function automatic int most_left_out(input int block, input longint budget);
    return window_left_out(window_size(block, budget));
  endfunction

  function automatic string describe(input int block, input longint budget);
    int base;
    int nominal;
    base = window_base(block, budget);
    nominal = finest_fit(block, budget, 0);
    return $sformatf("block %0d (item %0d): B %0d S %0d p* %0d window %0d..%0d expected plane %0d len %0d crc %08x",
                     block, rec(block, 2), budget, share_of(block, budget), start_plane(block, budget), base,
                     base + window_size(block, budget) - 1, nominal,
                     (nominal < 0) ? 0 : candidate_length(block, nominal),
                     (nominal < 0) ? 32'h0 : candidate_crc(block, nominal));
  endfunction

  // output flow control
  bit pkt_hold;
  int pkt_ready_percent;

  // scoreboard state
  int next_block;
  int precinct_start;
  longint budget;
  longint ntb_value;
  longint ntb_other;
  bit ntb_ambiguous;
  bit ntb_other_taken [MAX_RECORDS];
  bit resolved_included [MAX_RECORDS];
  int resolved_plane [MAX_RECORDS];
  int resolved_length [MAX_RECORDS];
  int passovers;
  int left_out_planes;
  int most_left_out_planes;
  int blocks_coded_seen;
  int blocks_empty_seen;
  int restarts_seen;
  int resume_taken;
  int resumes_silent;
  int words_seen;
  int frames_seen;
  int stream_index;
  int word_misses;
  int resume_blocks [MAX_RECORDS];
  longint output_words;

  logic [7:0] frame [MAX_FRAME];
  int frame_length;
  bit frame_open;
  bit frame_header;

  function automatic int precinct_end(input int first);
    for (int b = first; b < block_count; b++) begin
      if (last_of_precinct(b)) return b;
    end
    return block_count - 1;
  endfunction

  function automatic longint budget_at(input int block, input bit other);
    if (first_of_tile(block)) return other ? ntb_other : ntb_value;
    return budget;
  endfunction

  function automatic logic [31:0] frame_crc();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < frame_length; i++) begin
      crc = crc ^ {24'h0, frame[i]};
      for (int k = 0; k < 8; k++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // checks one segment against block j at one budget; returns the planes left out, or -1
  function automatic int segment_matches(input int block, input longint start_budget, input int plane,
                                         input int length, input logic [31:0] crc, output string reason);
    int base;
    int size;
    int finer;
    base = window_base(block, start_budget);
    size = window_size(block, start_budget);
    reason = "";
    if (plane < base || plane >= base + size) begin
      reason = $sformatf("plane %0d outside the window", plane);
      return -1;
    end
    if (!candidate_coded(block, plane) || candidate_length(block, plane) != length
        || candidate_crc(block, plane) != crc) begin
      reason = $sformatf("seen plane %0d len %0d crc %08x, model at that plane len %0d crc %08x", plane, length,
                         crc, candidate_length(block, plane), candidate_crc(block, plane));
      return -1;
    end
    if (candidate_dropped(block, plane)) begin
      reason = $sformatf("plane %0d was dropped in the model (Lm+Le+Lv > 2048)", plane);
      return -1;
    end
    if (!fits(block, plane, start_budget)) begin
      reason = $sformatf("plane %0d len %0d does not fit S %0d B %0d", plane, length,
                         share_of(block, start_budget), start_budget);
      return -1;
    end
    finer = -1;
    for (int q = base; q < plane; q++) begin
      if (fits(block, q, start_budget)) finer = q;
    end
    if (finer < 0) return 0;
    if (finer - base + 1 > most_left_out(block, start_budget)) begin
      reason = $sformatf("plane %0d chosen over fitting plane %0d, more than sit-outs can leave out", plane, finer);
      return -1;
    end
    return finer - base + 1;
  endfunction

  // planes that must have been left out for block j to be sent empty, or -1
  function automatic int empty_left_out(input int block, input longint start_budget);
    int base;
    int last_fit;
    base = window_base(block, start_budget);
    last_fit = -1;
    for (int q = base; q < base + window_size(block, start_budget); q++) begin
      if (fits(block, q, start_budget)) last_fit = q;
    end
    if (last_fit < 0) return 0;
    if (last_fit - base + 1 > most_left_out(block, start_budget)) return -1;
    return last_fit - base + 1;
  endfunction

  function automatic void resolve_empty(input int block, input longint start_budget, input int left_out);
    resolved_included[block] = 1'b0;
    resolved_plane[block] = -1;
    resolved_length[block] = 0;
    budget = start_budget;
    blocks_empty_seen++;
    most_left_out_planes += most_left_out(block, start_budget);
    if (left_out > 0) begin
      passovers++;
      left_out_planes += left_out;
    end
  endfunction

  function automatic void take_segment();
    int plane;
    int length;
    logic [31:0] crc;
    int last_block;
    string first_reason;
    string reason;
    int left_out;
    bit done;

    length = frame_length;
    crc = frame_crc();
    plane = (length >= 2) ? int'(frame[length - 2][7:4]) : -1;
    last_block = precinct_end(precinct_start);
    first_reason = "";
    done = 1'b0;
    while (!done) begin
      if (next_block >= block_count || next_block > last_block) begin
        miss($sformatf("segment (plane %0d len %0d crc %08x) after the last block of precinct %0d..%0d; %s",
                       plane, length, crc, precinct_start, last_block, first_reason));
        return;
      end
      // Of the two NTB values, take the one that explains the segment with fewer planes left out
      begin
        int best;
        int best_left_out;
        best = -1;
        best_left_out = 0;
        for (int hypothesis = 0; hypothesis < 2; hypothesis++) begin
          if (hypothesis == 1 && !(ntb_ambiguous && first_of_tile(next_block))) continue;
          left_out = segment_matches(next_block, budget_at(next_block, hypothesis == 1), plane, length, crc, reason);
          if (left_out >= 0 && (best < 0 || left_out < best_left_out)) begin
            best = hypothesis;
            best_left_out = left_out;
          end else if (left_out < 0 && first_reason == "") begin
            first_reason = {describe(next_block, budget_at(next_block, hypothesis == 1)), ": ", reason};
          end
        end
        if (best >= 0) begin
          resolved_included[next_block] = 1'b1;
          resolved_plane[next_block] = plane;
          resolved_length[next_block] = length;
          ntb_other_taken[next_block] = (best == 1);
          budget = budget_at(next_block, best == 1) - longint'(length);
          blocks_coded_seen++;
          most_left_out_planes += most_left_out(next_block, budget_at(next_block, best == 1));
          if (best_left_out > 0) begin
            passovers++;
            left_out_planes += best_left_out;
          end
          next_block++;
          done = 1'b1;
        end
      end
      if (!done) begin
        longint start_budget;
        start_budget = budget_at(next_block, 1'b0);
        left_out = empty_left_out(next_block, start_budget);
        if (left_out < 0 || next_block == last_block) begin
          miss({"segment does not match: ", first_reason});
          // take the segment as this block's to keep the following blocks in step
          resolved_included[next_block] = 1'b1;
          resolved_plane[next_block] = plane;
          resolved_length[next_block] = length;
          budget = start_budget - longint'(length);
          blocks_coded_seen++;
          most_left_out_planes += most_left_out(next_block, start_budget);
          next_block++;
          return;
        end
        resolve_empty(next_block, start_budget, left_out);
        next_block++;
      end
    end
  endfunction

  // packet header encoder
  logic [7:0] header_bytes [4096];
  int header_length;
  int header_current;
  int header_filled;
  int header_capacity;
  int tree_rows [4];
  int tree_columns [4];
  int tree_levels;
  int tree_value [2][4][8][8];
  int tree_low [2][4][8][8];
  bit tree_known [2][4][8][8];
  bit leaf_included [8][8];
  int leaf_length [8][8];

  function automatic void header_put(input bit value);
    header_current = (header_current << 1) | int'(value);
    header_filled++;
    if (header_filled == header_capacity) begin
      header_bytes[header_length] = header_current[7:0];
      header_length++;
      header_capacity = (header_current[7:0] == 8'hFF) ? 7 : 8;
      header_current = 0;
      header_filled = 0;
    end
  endfunction

  function automatic void header_finish();
    if (header_filled > 0) begin
      header_bytes[header_length] = 8'(header_current << (header_capacity - header_filled));
      header_length++;
    end
    if (header_length > 0 && header_bytes[header_length - 1] == 8'hFF) begin
      header_bytes[header_length] = 8'h00;
      header_length++;
    end
  endfunction

  function automatic void tree_build(input int rows, input int columns);
    tree_rows[0] = rows;
    tree_columns[0] = columns;
    tree_levels = 1;
    while (tree_rows[tree_levels - 1] > 1 || tree_columns[tree_levels - 1] > 1) begin
      int level;
      level = tree_levels;
      tree_rows[level] = (tree_rows[level - 1] + 1) / 2;
      tree_columns[level] = (tree_columns[level - 1] + 1) / 2;
      for (int t = 0; t < 2; t++) begin
        for (int r = 0; r < tree_rows[level]; r++) begin
          for (int c = 0; c < tree_columns[level]; c++) begin
            int smallest;
            smallest = 1 << 30;
            for (int dr = 0; dr < 2; dr++) begin
              for (int dc = 0; dc < 2; dc++) begin
                if (2 * r + dr < tree_rows[level - 1] && 2 * c + dc < tree_columns[level - 1]
                    && tree_value[t][level - 1][2 * r + dr][2 * c + dc] < smallest)
                  smallest = tree_value[t][level - 1][2 * r + dr][2 * c + dc];
              end
            end
            tree_value[t][level][r][c] = smallest;
          end
        end
      end
      tree_levels++;
    end
    for (int t = 0; t < 2; t++) begin
      for (int level = 0; level < 4; level++) begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            tree_low[t][level][r][c] = 0;
            tree_known[t][level][r][c] = 1'b0;
          end
        end
      end
    end
  endfunction

  function automatic void tree_encode(input int t, input int row, input int column, input int threshold);
    int low;
    low = 0;
    for (int level = tree_levels - 1; level >= 0; level--) begin
      int r;
      int c;
      r = row >> level;
      c = column >> level;
      if (tree_low[t][level][r][c] < low) tree_low[t][level][r][c] = low;
      else low = tree_low[t][level][r][c];
      while (low < threshold) begin
        if (low >= tree_value[t][level][r][c]) begin
          if (!tree_known[t][level][r][c]) begin
            header_put(1'b1);
            tree_known[t][level][r][c] = 1'b1;
          end
          break;
        end
        header_put(1'b0);
        low++;
      end
      tree_low[t][level][r][c] = low;
    end
  endfunction

  function automatic int bit_length(input int value);
    int n;
    n = 0;
    while (value > 0) begin
      n++;
      value = value >> 1;
    end
    return n;
  endfunction

  function automatic void build_header(input int first, input int last);
    bit any_included;
    int bands;
    header_length = 0;
    header_current = 0;
    header_filled = 0;
    header_capacity = 8;
    any_included = 1'b0;
    bands = 0;
    for (int b = first; b <= last; b++) begin
      any_included |= resolved_included[b];
      if (band_of(b) + 1 > bands) bands = band_of(b) + 1;
    end
    header_put(any_included);
    if (any_included) begin
      for (int band = 0; band < bands; band++) begin
        int rows;
        int columns;
        rows = 0;
        columns = 0;
        for (int b = first; b <= last; b++) begin
          if (band_of(b) == band) begin
            if (row_of(b) + 1 > rows) rows = row_of(b) + 1;
            if (column_of(b) + 1 > columns) columns = column_of(b) + 1;
          end
        end
        if (rows == 0) continue;
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 8; c++) begin
            tree_value[0][0][r][c] = 1;
            tree_value[1][0][r][c] = 0;
            leaf_included[r][c] = 1'b0;
            leaf_length[r][c] = 0;
          end
        end
        for (int b = first; b <= last; b++) begin
          if (band_of(b) == band && resolved_included[b]) begin
            tree_value[0][0][row_of(b)][column_of(b)] = 0;
            tree_value[1][0][row_of(b)][column_of(b)] = mb_of(b) - 1 - resolved_plane[b];
            leaf_included[row_of(b)][column_of(b)] = 1'b1;
            leaf_length[row_of(b)][column_of(b)] = resolved_length[b];
          end
        end
        tree_build(rows, columns);
        for (int r = 0; r < rows; r++) begin
          for (int c = 0; c < columns; c++) begin
            tree_encode(0, r, c, 1);
            if (leaf_included[r][c]) begin
              int bits;
              tree_encode(1, r, c, 1 << 30);
              header_put(1'b0);
              bits = bit_length(leaf_length[r][c]);
              for (int i = 3; i < bits; i++) header_put(1'b1);
              header_put(1'b0);
              for (int i = ((bits > 3) ? bits : 3) - 1; i >= 0; i--) header_put(leaf_length[r][c][i]);
            end
          end
        end
      end
    end
    header_finish();
  endfunction

  function automatic void take_header();
    int last;
    last = precinct_end(precinct_start);
    while (next_block <= last) begin
      longint start_budget;
      int left_out;
      start_budget = budget_at(next_block, 1'b0);
      left_out = empty_left_out(next_block, start_budget);
      if (left_out < 0) begin
        miss({"header came but no segment for ", describe(next_block, start_budget)});
        left_out = 0;
      end
      resolve_empty(next_block, start_budget, left_out);
      next_block++;
    end
    build_header(precinct_start, last);
    if (header_length != frame_length) begin
      miss($sformatf("header of precinct %0d..%0d: %0d bytes, expected %0d", precinct_start, last, frame_length,
                     header_length));
    end else begin
      for (int i = 0; i < header_length; i++) begin
        if (frame[i] != header_bytes[i]) begin
          miss($sformatf("header of precinct %0d..%0d: byte %0d is %02x, expected %02x", precinct_start, last, i,
                         frame[i], header_bytes[i]));
          break;
        end
      end
    end
    precinct_start = last + 1;
  endfunction

  function automatic void take_restart();
    int latest;
    if (frame_open) $display("NOTE %0d ns: frame of %0d bytes cut by a restart", $time, frame_length);
    frame_open = 1'b0;
    // The word follows the latest restart, so it belongs to the latest resume point taken at the input.
    // Earlier resume points since the last pkt_restart sent nothing before a later restart dropped them.
    latest = resume_taken - 1;
    if (latest < restarts_seen) begin
      miss("pkt_restart with no restart expected");
      return;
    end
    if (resume_blocks[latest] < next_block) begin
      miss($sformatf("pkt_restart after output of block %0d, past the restart point %0d", next_block - 1,
                     resume_blocks[latest]));
    end
    resumes_silent += latest - restarts_seen;
    next_block = resume_blocks[latest];
    precinct_start = next_block;
    restarts_seen = latest + 1;
  endfunction

  function automatic void take_word(input logic [31:0] data, input bit last, input bit header, input bit restart,
                                    input logic [1:0] count);
    int valid_bytes;
    if (exact_mode) begin
      logic [39:0] expected;
      expected = stream[stream_index];
      if (stream_index >= stream_length) miss($sformatf("word %0d past the model's stream", stream_index));
      else if (expected[36:0] != {restart, count, header, last, data}) begin
        // Only the first few wrong words are printed, so that the misses of later checks still show
        word_misses++;
        if (word_misses <= 8)
          miss($sformatf("word %0d: data %08x last %0d header %0d bytes %0d restart %0d, model %08x %0d %0d %0d %0d",
                         stream_index, data, last, header, count, restart, expected[31:0], expected[32],
                         expected[33], expected[35:34], expected[36]));
        else
          misses++;
      end
      stream_index++;
    end
    if (restart) begin
      take_restart();
      restart_due = 1'b0;
    end else if (words_seen == 0 || restart_due) begin
      miss("first word after a reset without pkt_restart");
      restart_due = 1'b0;
    end
    words_seen++;
    if (!frame_open) begin
      frame_open = 1'b1;
      frame_header = header;
      frame_length = 0;
    end else if (header != frame_header) begin
      miss("pkt_header changes inside a frame");
    end
    valid_bytes = last ? ((count == 0) ? 4 : int'(count)) : 4;
    if (!last && count != 0) miss($sformatf("pkt_bytes %0d on a word that is not last", count));
    for (int i = 0; i < 4; i++) begin
      logic [7:0] value;
      value = data[31 - 8 * i -: 8];
      if (i < valid_bytes) begin
        if (frame_length < MAX_FRAME) frame[frame_length] = value;
        frame_length++;
      end else if (value != 0) begin
        miss($sformatf("unused byte %0d of a last word is %02x", i, value));
      end
    end
    if (frame_length > MAX_FRAME) miss("frame longer than any segment");
    if (last) begin
      frame_open = 1'b0;
      frames_seen++;
      if (frame_header) take_header();
      else take_segment();
    end
  endfunction

  // cycle count and output monitor
  longint cycle;
  int reset_age;
  int low_cycles;
  bit restart_due;
  bit watch_ready_low;
  bit enable_requested;
  logic previous_valid;
  logic previous_ready;
  logic [36:0] previous_word;

  // A netlist's flops start at random, so the outputs are judged only once rst_n has held the block
  int reset_held = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_age = rst_n ? reset_age + 1 : 0;
    if (!rst_n && reset_held < 4) reset_held++;
    if (reset_held >= 4) begin
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      take_word(pkt_data, pkt_last, pkt_header, pkt_restart, pkt_bytes);
      output_words++;
    end
    if (rst_n && reset_age > 3 && previous_valid === 1'b1 && previous_ready === 1'b0) begin
      if (pkt_valid !== 1'b1) miss("pkt_valid dropped before the word was taken");
      else if ({pkt_restart, pkt_bytes, pkt_header, pkt_last, pkt_data} !== previous_word)
        miss("pkt_* word changed before it was taken");
    end
    if (watch_ready_low && !enable_requested && coef_ready === 1'b1) begin
      miss("coef_ready before CTRL.enable was set");
      watch_ready_low = 1'b0;
    end
    if (reset_age == 0 && low_cycles >= 3 && (pkt_valid !== 1'b0 || coef_ready !== 1'b0))
      miss("pkt_valid or coef_ready not low three cycles into rst_n");
    end
    low_cycles = rst_n ? 0 : low_cycles + 1;
    previous_valid = pkt_valid;
    previous_ready = pkt_ready;
    previous_word = {pkt_restart, pkt_bytes, pkt_header, pkt_last, pkt_data};
  end

  // register ring
  longint ring_cycle;
  int ring_words;
  logic [15:0] ring_word [3];
  longint ring_packet_start;
  int ring_reset_age;
  int ring_low_cycles;
  logic [15:0] rx_head [$];
  logic [31:0] rx_data [$];
  longint rx_cycle [$];
  logic ring_seq;

  int ring_reset_held = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_reset_age = ring_rst_n ? ring_reset_age + 1 : 0;
    if (!ring_rst_n && ring_low_cycles >= 4 && ring_out_valid !== 1'b0) miss("ring_out_valid high in ring reset");
    ring_low_cycles = ring_rst_n ? 0 : ring_low_cycles + 1;
    if (!ring_rst_n && ring_reset_held < 4) ring_reset_held++;
    if (ring_reset_held < 4) begin
      ring_words = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_words == 0) ring_packet_start = ring_cycle;
      ring_word[ring_words] = ring_out_data;
      if (ring_words == 2) begin
        rx_head.push_back(ring_word[0]);
        rx_data.push_back({ring_word[1], ring_word[2]});
        rx_cycle.push_back(ring_packet_start);
        ring_words = 0;
      end else begin
        ring_words++;
      end
    end else begin
      if (ring_words != 0 && ring_reset_age > 4) miss($sformatf("ring packet of %0d words", ring_words));
      ring_words = 0;
    end
  end

  longint ring_sent_at;

  task automatic ring_send(input logic [15:0] head, input logic [31:0] data, input bit keep_valid = 1'b0);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = head;
    ring_sent_at = ring_cycle;
    @(negedge ring_clk);
    ring_in_data = data[31:16];
    @(negedge ring_clk);
    ring_in_data = data[15:0];
    if (!keep_valid) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'h0;
    end
  endtask

  // waits for a packet; returns 0 on time-out
  task automatic ring_receive(output logic [15:0] head, output logic [31:0] data, output longint at,
                              input int timeout_cycles);
    int waited;
    waited = 0;
    while (rx_head.size() == 0 && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (rx_head.size() == 0) begin
      head = 16'hFFFF;
      data = 32'h0;
      at = -1;
    end else begin
      head = rx_head.pop_front();
      data = rx_data.pop_front();
      at = rx_cycle.pop_front();
    end
  endtask

  // one request for this node; op 0 read, 1 write
  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] value,
                             output logic [1:0] op, output logic [31:0] reply);
    logic [15:0] head;
    logic [31:0] data;
    longint at;
    rx_head.delete();
    rx_data.delete();
    rx_cycle.delete();
    ring_send({6'd0, write ? 2'd1 : 2'd0, ring_seq, address}, value);
    ring_receive(head, data, at, 400);
    if (at < 0) begin
      miss($sformatf("no reply to %s of register %02x", write ? "write" : "read", address));
      op = 2'd3;
      reply = 32'h0;
    end else begin
      if (head[15:10] != 0 || head[9:8] < 2 || head[7] != ring_seq || head[6:0] != address)
        miss($sformatf("reply header %04x to request %04x", head, {6'd0, write ? 2'd1 : 2'd0, ring_seq, address}));
      op = head[9:8];
      reply = data;
    end
    ring_seq = ~ring_seq;
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [1:0] op;
    logic [31:0] reply;
    ring_access(1'b1, address, value, op, reply);
    if (op != 2'd2) miss($sformatf("write of %08x to register %02x answered with op %0d", value, address, op));
    else if ((reply & mask) != (value & mask))
      miss($sformatf("write of %08x to register %02x replied %08x", value, address, reply));
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] value);
    logic [1:0] op;
    ring_access(1'b0, address, 32'h0, op, value);
    if (op != 2'd2) miss($sformatf("read of register %02x answered with op %0d", address, op));
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      miss($sformatf("%s: register %02x reads %08x, expected %08x", what, address, value & mask, expected & mask));
  endtask

  task automatic reg_expect_error(input bit write, input logic [6:0] address, input string what);
    logic [1:0] op;
    logic [31:0] reply;
    ring_access(write, address, 32'hDEAD_BEEF, op, reply);
    if (op != 2'd3) miss($sformatf("%s: op %0d, expected an error reply", what, op));
  endtask

  function automatic logic [31:0] write_mask(input logic [6:0] address);
    case (address)
      CTRL: return 32'h1;
      TILE_BLOCKS: return 32'hFFFF;
      MD_ADDR: return 32'hFF;
      MD_DATA: return 32'h0;
      default: return '1;
    endcase
  endfunction

  task automatic configure();
    for (int i = 0; i < config_count; i++) begin
      reg_write(ring_config[i][38:32], ring_config[i][31:0], write_mask(ring_config[i][38:32]));
    end
  endtask

  task automatic enable();
    enable_requested = 1'b1;
    reg_write(CTRL, 32'h1, 32'h1);
  endtask

  // coefficient driver
  int gap_percent;
  longint first_beat_cycle [MAX_BEATS];
  bit reset_marker_taken;

  task automatic drive_beats(input int first, input int stop);
    int waited;
    for (int i = first; i < stop; i++) begin
      // beat flag 91 sends a block straight after the previous one
      if (exact_mode && beats[i][90] && !beats[i][91]) begin
        @(negedge clk);
        coef_valid = 1'b0;
        wait_quiet(600);
      end
      while (chance(gap_percent)) begin
        @(negedge clk);
        coef_valid = 1'b0;
      end
      @(negedge clk);
      if (beats[i][89] && !reset_marker_taken) begin
        reset_marker_taken = 1'b1;
        coef_valid = 1'b0;
        clk_reset_in_traffic(beats[i]);
      end
      coef_valid = 1'b1;
      coef_data = beats[i][63:0];
      coef_desc = beats[i][87:64];
      coef_last = beats[i][88];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (coef_ready !== 1'b1 && waited < STALL_LIMIT);
      if (coef_ready !== 1'b1) abandon($sformatf("coef_ready low for %0d cycles at beat %0d", waited, i));
      while (resume_taken < resume_count && int'(rec(resume_blocks[resume_taken], 5)) <= i) resume_taken++;
      if (beats[i][90]) first_beat_cycle[i] = cycle;
    end
    @(negedge clk);
    coef_valid = 1'b0;
    coef_last = 1'b0;
  endtask

  // no sit-out can happen once every segment has left and the coders are idle
  task automatic wait_quiet(input int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(posedge clk);
      quiet = (pkt_valid === 1'b1) ? 0 : quiet + 1;
    end
  endtask

  function automatic int phase_start(input int phase);
    return int'(meta[16 + phase]);
  endfunction

  // accepted blocks whose first beat lies before the given beat
  function automatic int blocks_before(input int beat);
    int n;
    n = 0;
    for (int b = 0; b < block_count; b++) begin
      if (int'(rec(b, 5)) < beat) n++;
    end
    return n;
  endfunction

  task automatic wait_output(input int target, input int timeout_cycles, input string what);
    int waited;
    waited = 0;
    while (precinct_start < target && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (precinct_start < target)
      miss($sformatf("%s: output stopped at block %0d of %0d (precincts done to %0d)", what, next_block, target,
                     precinct_start));
  endtask

  task automatic drive_phase(input int phase);
    drive_beats(phase_start(phase), phase_start(phase + 1));
  endtask

  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_clocks(input int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // resets
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clocks(6);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    ring_clocks(8);
  endtask

  task automatic clear_scoreboard_counters();
    blocks_coded_seen = 0;
    blocks_empty_seen = 0;
    passovers = 0;
    left_out_planes = 0;
    most_left_out_planes = 0;
  endtask

  // rst_n with the driver's beat held on coef_*, an open ring access, and accesses right after it ends
  logic [1:0] reset_access_op;
  bit reset_access_done;

  task automatic clk_reset_in_traffic(input logic [103:0] beat);
    int waited;
    logic [1:0] op;
    logic [31:0] value;
    logic [15:0] head;
    logic [31:0] data;
    longint at;

    rx_head.delete();
    rx_data.delete();
    rx_cycle.delete();
    ring_send({6'd0, 2'd0, ring_seq, BLOCKS_CODED}, 32'h0);
    @(negedge clk);
    rst_n = 1'b0;
    enable_requested = 1'b0;
    clear_scoreboard_counters();
    coef_valid = 1'b1;
    coef_data = beat[63:0];
    coef_desc = beat[87:64];
    coef_last = beat[88];
    clocks(4);
    watch_ready_low = 1'b1;
    restart_due = 1'b1;
    ring_receive(head, data, at, 400);
    if (at < 0) miss("no reply to the access open at rst_n");
    else if (head[7] != ring_seq || head[6:0] != BLOCKS_CODED) miss($sformatf("reply header %04x at rst_n", head));
    ring_seq = ~ring_seq;

    // an access made during rst_n gets an error reply
    reset_access_done = 1'b0;
    fork
      begin
        ring_access(1'b0, BUDGET, 32'h0, reset_access_op, value);
        reset_access_done = 1'b1;
      end
    join_none
    waited = 0;
    while (!reset_access_done && waited < 100) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!reset_access_done) miss("read of BUDGET during rst_n: no reply within 100 ring cycles, rst_n released");
    clocks(20);

    // the first cycle after rst_n ends: the held beat must wait, a ring read sees reset values
    @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (!reset_access_done) begin
      wait (reset_access_done);
      $display("NOTE %0d ns: the read made during rst_n was answered only after rst_n ended", $time);
    end
    if (reset_access_op != 2'd3)
      miss($sformatf("read of BUDGET during rst_n answered with op %0d, expected 3", reset_access_op));
    reg_expect(WEIGHT0, 32'h1010_1010, "WEIGHT0 after rst_n");
    reg_expect(NTB, 32'h0, "NTB after rst_n");
    reg_expect(MB0 + 1, 32'hFFFF_FFFF, "MB1 after rst_n");
    reg_expect(CTRL, 32'h0, "CTRL after rst_n", 32'h1);
    reg_expect(BLOCKS_CODED, 32'h0, "BLOCKS_CODED after rst_n");
    reg_expect(TILE_BLOCKS, 32'h0, "TILE_BLOCKS after rst_n", 32'hFFFF);
    clocks(50);
    configure();
    enable();
    watch_ready_low = 1'b0;
    reg_read(STATUS, value);
    if (value[2] != 1'b1 || value[0] != 1'b1)
      miss($sformatf("STATUS %08x after enable following rst_n, expected enabled and discarding", value));
  endtask

  // Short rst_n pulses (4 to 6 cycles) at stepped offsets from a read of MD_DATA, which increments
  // MD_ADDR. The ring side may hear of a pulse only after it has ended. Every read must still get one
  // reply, and the access must not be carried out after the reset when that reply was an error, so
  // MD_ADDR then reads 0 (1 is allowed after a normal reply, when the request came after the pulse).
  task automatic short_resets(input int trials);
    logic [15:0] head;
    logic [31:0] data;
    logic [31:0] address;
    longint at;
    int errors;
    errors = 0;
    for (int t = 0; t < trials && misses == 0; t++) begin
      rx_head.delete();
      rx_data.delete();
      rx_cycle.delete();
      @(negedge ring_clk);
      fork
        ring_send({6'd0, 2'd0, ring_seq, MD_DATA}, 32'h0);
        begin
          clocks(8 + t);
          @(negedge clk);
          rst_n = 1'b0;
          clocks(4 + t % 3);
          enable_requested = 1'b0;
          watch_ready_low = 1'b1;
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      ring_receive(head, data, at, 200);
      if (at < 0) begin
        miss($sformatf("short rst_n %0d cycles after a read of MD_DATA: no reply", 8 + t));
      end else if (head[15:10] != 0 || head[7] != ring_seq || head[6:0] != MD_DATA || head[9:8] < 2) begin
        miss($sformatf("short rst_n %0d cycles after a read of MD_DATA: reply %04x", 8 + t, head));
      end else begin
        reg_read(MD_ADDR, address);
        if (address[7:0] > ((head[9:8] == 3) ? 8'd0 : 8'd1))
          miss($sformatf("short rst_n %0d cycles after a read of MD_DATA: op %0d, then MD_ADDR %0d", 8 + t,
                         head[9:8], address[7:0]));
        if (head[9:8] == 3) errors++;
      end
      ring_seq = ~ring_seq;
    end
    $display("NOTE %0d short rst_n pulses, %0d reads answered with an error", trials, errors);
    if (errors == 0) miss("no short rst_n met an open read");
  endtask

  // final register checks
  task automatic check_counters(input bit exact_counts);
    logic [31:0] value;
    reg_read(SITOUTS, value);
    $display("NOTE SITOUTS %0d, blocks left out in the bench's view %0d (planes %0d)", value, passovers,
             left_out_planes);
    if (value < left_out_planes)
      miss($sformatf("%0d planes passed over for want of a free half, SITOUTS only %0d", left_out_planes, value));
    if (exact_counts && value > most_left_out_planes)
      miss($sformatf("SITOUTS %0d, but the windows leave at most %0d planes out", value, most_left_out_planes));
    if (exact_mode && value != 0)
      miss($sformatf("SITOUTS %0d, though every block of the case finds a free half in every coder", value));
    if (exact_counts) begin
      reg_expect(BLOCKS_CODED, blocks_coded_seen, "BLOCKS_CODED");
      reg_expect(BLOCKS_EMPTY, blocks_empty_seen, "BLOCKS_EMPTY");
    end
  endtask

  task automatic check_end_of_stream();
    logic [31:0] status;
    if (next_block != block_count) miss($sformatf("only %0d of %0d blocks came out", next_block, block_count));
    if (precinct_start != block_count) miss("the last precinct's header did not come");
    if (restarts_seen != resume_count) miss($sformatf("output resumed at %0d of %0d restart points", restarts_seen,
                                                      resume_count));
    if (resumes_silent > 0) $display("NOTE %0d restart points sent nothing before the next restart", resumes_silent);
    if (exact_mode && stream_index != stream_length)
      miss($sformatf("%0d words, the model's stream has %0d", stream_index, stream_length));
    if (frame_open) miss("stream ends inside a frame");
    reg_read(STATUS, status);
    if (status[0] != 1'b1 || status[2] != 1'b0 || status[4:3] != 2'b00)
      miss($sformatf("STATUS %08x at the end, expected enabled, not discarding, no precinct busy", status));
  endtask

  // runs

  // Mean cycles per block from the first beat of one block to that of a later one, and a note per group.
  // The bench only measures, because the limit is a goal of sign-off and a run that fails gives no figure.
  function automatic int throughput(input string part, input int group);
    int first_block;
    int stop_block;
    longint span;
    int per_block;
    first_block = int'(meta[11]);
    stop_block = int'(meta[12]);
    span = first_beat_cycle[rec(stop_block, 5)] - first_beat_cycle[rec(first_block, 5)];
    per_block = int'((span + stop_block - first_block - 1) / (stop_block - first_block));
    for (int b = group; b + group < block_count; b += group) begin
      longint bytes;
      bytes = 0;
      for (int k = b; k < b + group; k++) bytes += resolved_length[k];
      $display("NOTE %s blocks %0d..%0d: %0d cycles per block, %0d bytes per block", part, b, b + group - 1,
               (first_beat_cycle[rec(b + group, 5)] - first_beat_cycle[rec(b, 5)]) / group, bytes / group);
    end
    $display("NOTE %s cycles_per_block %0d", part, per_block);
    begin
      longint bytes;
      bytes = 0;
      for (int k = first_block; k < stop_block; k++) bytes += resolved_length[k];
      $display("NOTE %s mean of %0d bytes a block over the measured blocks", part, bytes / (stop_block - first_block));
    end
    return per_block;
  endfunction

  task automatic play_workload(output int per_block);
    gap_percent = 0;
    drive_phase(0);
    fork
      drive_phase(1);
      begin
        pkt_hold = 1'b1;
        clocks(3000);
        pkt_hold = 1'b0;
        clocks(600);
        pkt_hold = 1'b1;
        clocks(1500);
        pkt_hold = 1'b0;
        pkt_ready_percent = 60;
        clocks(2000);
        pkt_ready_percent = 100;
      end
    join
    wait_output(block_count, 200000, "workload");
    per_block = throughput("workload", 16);
    check_counters(1'b1);
    reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
  endtask

  // groups of large and small blocks at the full output rate
  task automatic play_groups(input string part, output int per_block);
    gap_percent = 0;
    pkt_ready_percent = 100;
    drive_phase(0);
    wait_output(block_count, 200000, part);
    per_block = throughput(part, int'(meta[13]));
    check_counters(1'b1);
    reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
  endtask

  // The figure of sign-off comes from this run alone, so it plays the burst case after the workload
  // and reports the worse of the two.
  task automatic run_workload();
    int workload_cycles;
    int burst_cycles;
    play_workload(workload_cycles);
    check_end_of_stream();
    next_case("burst");
    play_groups("burst", burst_cycles);
    $display("FIGURE cycles_per_block %0d", (burst_cycles > workload_cycles) ? burst_cycles : workload_cycles);
  endtask

  task automatic run_burst();
    int burst_cycles;
    play_groups("burst", burst_cycles);
    $display("FIGURE cycles_per_block %0d", burst_cycles);
  endtask

  // Blocks whose finest candidate stalls the coders until it is dropped. Only a NOTE is printed, since
  // sign-off takes its figure from the workload run.
  task automatic run_stall();
    int stall_cycles;
    play_groups("stall", stall_cycles);
  endtask

  // Each phase ends with a long input gap. By its end every block driven so far must have left, with the
  // header of every precinct that it closed and no header of the precinct still open.
  task automatic run_gap();
    int gap_cycles;
    gap_cycles = int'(meta[11]);
    gap_percent = 0;
    drive_phase(0);
    for (int phase = 1; phase + 1 < phase_count; phase++) begin
      int driven;
      int closed;
      int waited;
      driven = blocks_before(phase_start(phase + 1));
      closed = 0;
      for (int b = 0; b < driven; b++) begin
        if (last_of_precinct(b)) closed = b + 1;
      end

      if (phase == int'(meta[12])) begin
        pkt_hold = 1'b1;
        fork
          drive_phase(phase);
          begin
            clocks(int'(meta[13]));
            pkt_hold = 1'b0;
          end
        join
      end else begin
        drive_phase(phase);
      end

      waited = 0;
      while ((next_block < driven || precinct_start < closed) && waited < gap_cycles) begin
        @(posedge clk);
        waited++;
      end
      if (next_block < driven || precinct_start < closed)
        miss($sformatf("gap after block %0d: %0d cycles on, %0d of %0d blocks out, precincts closed up to %0d of %0d",
                       driven - 1, gap_cycles, next_block, driven, precinct_start, closed));
      else
        $display("NOTE gap after block %0d: all out %0d cycles after its last beat", driven - 1, waited);
      clocks(gap_cycles - waited);
      if (next_block > driven) miss($sformatf("gap after block %0d: header of the open precinct", driven - 1));
    end
    check_counters(1'b1);
    reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
  endtask

  // Ring writes to MBj, WEIGHTj and TILE_BLOCKS. Each tile starts from idle with its own NTB, and its
  // first block A has claimed its input half before the write goes out: it is driven whole, or up to
  // its ninth beat with the rest following while the write is in flight. The tile's other blocks come
  // after the write's reply. The records give each block the value that the specification assigns it.
  task automatic run_config();
    logic [71:0] changes [16];
    int count;
    count = int'(meta[11]);
    $readmemh({case_dir, "changes.hex"}, changes, 0, count - 1);
    gap_percent = 0;
    drive_phase(0);
    for (int e = 0; e < count; e++) begin
      int first;
      int stop;
      logic [6:0] address;
      first = phase_start(1 + 2 * e);
      stop = phase_start(2 + 2 * e);
      address = changes[e][38:32];
      wait_output(blocks_before(first), 20000, "before a register change");
      ntb_value = longint'(changes[e][71:40]);
      reg_write(NTB, changes[e][71:40]);
      if (changes[e][39]) begin
        drive_beats(first, first + 9);
        fork
          reg_write(address, changes[e][31:0], write_mask(address));
          drive_beats(first + 9, stop);
        join
      end else begin
        drive_beats(first, stop);
        reg_write(address, changes[e][31:0], write_mask(address));
      end
      drive_phase(2 + 2 * e);
    end
    wait_output(block_count, 100000, "config");
    check_counters(1'b1);
    reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
  endtask

  // exact stream, each block after the output has gone quiet
  task automatic run_exact();
    gap_percent = 20;
    drive_phase(0);
    wait_output(block_count, 100000, test_name);
    check_counters(1'b1);
    reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
  endtask

  // The prepare case needs its own TILE_BLOCKS and NTB, so it follows the predictor case after a reset
  task automatic run_predictor();
    run_exact();
    check_end_of_stream();
    next_case("prepare");
    run_exact();
  endtask

  task automatic run_order();
    logic [31:0] value;
    gap_percent = 0;
    drive_phase(0);
    wait_output(blocks_before(phase_start(1)), 100000, "three bands and precinct close");

    // sit-outs with the output held
    pkt_hold = 1'b1;
    fork
      drive_phase(1);
      begin
        clocks(6000);
        reg_read(SITOUTS, value);
        $display("NOTE SITOUTS %0d with the output held", value);
        if (window_left_out(num_coders) > 0 && value == 0) miss("no plane left out with every segment half held");
        pkt_hold = 1'b0;
      end
    join
    wait_output(blocks_before(phase_start(2)), 100000, "sit-outs");
    if (window_left_out(num_coders) > 0 && passovers == 0) miss("no block shows its finest plane left out");

    // a large precinct, then two one-block precincts while the output is held
    drive_phase(2);
    pkt_hold = 1'b1;
    fork
      drive_phase(3);
      begin
        clocks(5000);
        reg_read(STATUS, value);
        $display("NOTE STATUS %08x with three precincts waiting", value);
        pkt_hold = 1'b0;
      end
    join
    wait_output(block_count, 100000, "precinct state reuse");
    check_counters(1'b1);
  endtask

  task automatic run_budget();
    gap_percent = 15;
    pkt_ready_percent = 80;
    drive_phase(0);
    wait_output(block_count, 200000, "budget");
    pkt_ready_percent = 100;
    begin
      int dry_tile_ends;
      dry_tile_ends = 0;
      for (int b = 1; b < block_count; b++) begin
        if (first_of_tile(b) && !resolved_included[b - 1]) dry_tile_ends++;
      end
      $display("NOTE %0d blocks sent empty, %0d of them at a tile's end", blocks_empty_seen, dry_tile_ends);
      if (dry_tile_ends == 0) miss("no tile ran out of budget at its end");
    end
    check_counters(1'b1);
    reg_expect(BUDGET, 32'(budget), "BUDGET at the end");
  endtask

  task automatic run_ntb();
    longint value_a;
    longint value_b;
    int trials;
    int round_trip;
    int taken_new;
    int taken_old;
    longint start;
    logic [31:0] status;
    int coarse;
    int boundary;
    bit found;

    value_a = longint'(meta[11]);
    value_b = longint'(meta[12]);
    trials = int'(meta[13]);
    gap_percent = 0;
    drive_phase(0);
    clocks(200);
    start = cycle;
    reg_write(NTB, 32'(value_a));
    round_trip = int'(cycle - start);
    taken_new = 0;
    taken_old = 0;
    coarse = (trials < 64) ? trials : 64;
    boundary = 0;
    found = 1'b0;
    for (int t = 0; t < trials; t++) begin
      longint new_value;
      int offset;
      new_value = (t % 2 == 0) ? value_b : value_a;
      ntb_other = new_value;
      ntb_ambiguous = 1'b1;

      // a coarse sweep across the selection cycle, then repeated single-cycle steps around where the
      // outcome changed, so that some write lands on the cycles where the loop reads NTB
      if (t < coarse) offset = (t * (round_trip + 40)) / coarse - 20;
      else offset = boundary - 8 + (t - coarse) % 17;
      fork
        begin
          if (offset < 0) clocks(-offset);
          reg_write(NTB, 32'(new_value));
        end
        begin
          if (offset > 0) clocks(offset);
          drive_beats(phase_start(1) + t, phase_start(1) + t + 1);
        end
      join
      wait_output(t + 1, 20000, "NTB trial");
      reg_read(STATUS, status);
      if (status[1] != ntb_other_taken[t])
        miss($sformatf("NTB trial %0d: the loop took the %s value, STATUS.ntb_taken %0d", t,
                       ntb_other_taken[t] ? "new" : "old", status[1]));

      // the window and the charge must both come from the value that the block took
      reg_expect(BUDGET, 32'(budget), $sformatf("NTB trial %0d: BUDGET after the %s value", t,
                                               ntb_other_taken[t] ? "new" : "old"));
      if (ntb_other_taken[t]) taken_new++;
      else taken_old++;
      if (t < coarse && !found && ntb_other_taken[t]) begin
        boundary = offset;
        found = 1'b1;
      end
      ntb_ambiguous = 1'b0;
      ntb_value = new_value;
    end
    $display("NOTE NTB trials: new value taken %0d, old value taken %0d, write round trip %0d cycles", taken_new,
             taken_old, round_trip);
    if (taken_new == 0 || taken_old == 0) miss("the NTB write sweep did not cross the selection cycle");
    check_counters(1'b1);
  endtask

  task automatic run_reset_clk();
    short_resets(48);
    configure();
    clocks(20);
    watch_ready_low = 1'b0;
    enable();
    gap_percent = 5;
    drive_phase(0);
    wait_output(blocks_before(phase_start(1)), 100000, "before rst_n");
    fork
      drive_phase(1);
      begin
        clocks(400);
        pkt_hold = 1'b1;
        clocks(300);
        pkt_hold = 1'b0;
      end
    join
    wait_output(block_count, 200000, "after rst_n");
    if (!reset_marker_taken) miss("the rst_n point was never reached");
    check_counters(1'b1);
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;
    logic [1:0] op;
    logic [15:0] head;
    logic [31:0] data;
    longint at;
    int class_row;
    logic [31:0] mb_high;

    gap_percent = 10;
    fork
      drive_phase(0);
      begin
        // configuration reads back
        for (int i = 0; i < config_count; i++) begin
          if (ring_config[i][38:32] != MD_DATA && ring_config[i][38:32] != MD_ADDR)
            reg_expect(ring_config[i][38:32], ring_config[i][31:0], "read-back",
                       write_mask(ring_config[i][38:32]));
        end
        class_row = 9;
        reg_write(MD_ADDR, class_row * 16, 32'hFF);
        for (int i = 0; i < config_count; i++) begin
          if (ring_config[i][38:32] == MD_ADDR && ring_config[i][7:0] == 8'(class_row * 16)) begin
            for (int p = 0; p < 16; p++) reg_expect(MD_DATA, ring_config[i + 1 + p][31:0], "MD read-back");
          end
        end
        reg_expect(MD_ADDR, class_row * 16 + 16, "MD_ADDR after sixteen MD_DATA reads", 32'hFF);
        reg_expect(ID, {16'h4C52, 4'h0, 4'(num_coders), 8'h01}, "ID");

        // error replies change nothing
        reg_expect_error(1'b0, 7'h0D, "read of an unmapped address");
        reg_expect_error(1'b0, 7'h7F, "read of an unmapped address");
        reg_expect_error(1'b1, ID, "write to ID");
        reg_expect_error(1'b1, STATUS, "write to STATUS");
        reg_expect_error(1'b1, BUDGET, "write to BUDGET");
        reg_expect_error(1'b1, 7'h16, "write to an unmapped address");
        reg_expect(ID, {16'h4C52, 4'h0, 4'(num_coders), 8'h01}, "ID after a write");

        // forwarding
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        ring_send({6'd3, 2'd0, 1'b1, STATUS}, 32'h1234_5678);
        ring_receive(head, data, at, 50);
        if (head != {6'd2, 2'd0, 1'b1, STATUS} || data != 32'h1234_5678)
          miss($sformatf("forwarded request %04x %08x, expected %04x 12345678", head, data,
                         {6'd2, 2'd0, 1'b1, STATUS}));
        else if (at - ring_sent_at != 2) miss($sformatf("request forwarded after %0d cycles, expected 2",
                                                         at - ring_sent_at));
        ring_send({6'd0, 2'd2, 1'b0, 7'h21}, 32'hCAFE_F00D);
        ring_receive(head, data, at, 50);
        if (head != {6'd0, 2'd2, 1'b0, 7'h21} || data != 32'hCAFE_F00D)
          miss($sformatf("reply of another node forwarded as %04x %08x", head, data));
        ring_send({6'd9, 2'd3, 1'b1, 7'h05}, 32'h0000_0001);
        ring_receive(head, data, at, 50);
        if (head != {6'd9, 2'd3, 1'b1, 7'h05} || data != 32'h1)
          miss($sformatf("error reply of another node forwarded as %04x %08x", head, data));

        // a reply meets forwarded traffic: every packet must come out whole
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        ring_send({6'd0, 2'd0, ring_seq, TILE_BLOCKS}, 32'h0, 1'b1);
        for (int k = 0; k < 4; k++) ring_send({6'd1 + 6'(k), 2'd1, 1'b0, 7'h40 + 7'(k)}, 32'h5500_0000 + k,
                                              k != 3);
        begin
          int forwarded;
          bit replied;
          forwarded = 0;
          replied = 1'b0;
          for (int k = 0; k < 5; k++) begin
            ring_receive(head, data, at, 200);
            if (at < 0) begin
              miss("packet lost while a reply met forwarded traffic");
              break;
            end
            if (head[9:8] == 2'd2 && head[15:10] == 0) begin
              replied = 1'b1;
              if (head[6:0] != TILE_BLOCKS || head[7] != ring_seq || data[15:0] != 16'(meta[10]))
                miss($sformatf("reply %04x %08x among forwarded packets", head, data));
            end else if (head != {6'd0 + 6'(forwarded), 2'd1, 1'b0, 7'h40 + 7'(forwarded)}
                         || data != 32'h5500_0000 + forwarded) begin
              miss($sformatf("forwarded packet %0d came out as %04x %08x", forwarded, head, data));
              forwarded++;
            end else begin
              forwarded++;
            end
          end
          if (!replied) miss("no reply among forwarded packets");
        end
        ring_seq = ~ring_seq;

        // a second request while one is open is dropped
        reg_expect(RING_DROPS, 32'h0, "RING_DROPS before");
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        ring_send({6'd0, 2'd0, ring_seq, TILE_BLOCKS}, 32'h0, 1'b1);
        ring_send({6'd0, 2'd0, ~ring_seq, NTB}, 32'h0);
        ring_receive(head, data, at, 200);
        if (at < 0 || head[6:0] != TILE_BLOCKS || head[7] != ring_seq)
          miss($sformatf("reply %04x to the first of two requests", head));
        ring_receive(head, data, at, 60);
        if (at >= 0) miss($sformatf("the dropped request was answered (%04x)", head));
        ring_seq = ~ring_seq;
        reg_expect(RING_DROPS, 32'h1, "RING_DROPS after a dropped request");

        // ring_rst_n in the middle of a reply, then a request in the first cycle after it
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        ring_send({6'd0, 2'd0, ring_seq, NTB}, 32'h0);
        ring_seq = ~ring_seq;
        while (ring_out_valid !== 1'b1) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_clocks(6);
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        ring_words = 0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_in_valid = 1'b1;
        ring_in_data = {6'd0, 2'd0, ring_seq, TILE_BLOCKS};
        @(negedge ring_clk);
        ring_in_data = 16'h0;
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_receive(head, data, at, 200);
        if (at < 0) miss("no reply to the request in the first cycle after ring_rst_n");
        else if (head != {6'd0, 2'd2, ring_seq, TILE_BLOCKS} || data != meta[10])
          miss($sformatf("reply %04x %08x to the first request after ring_rst_n", head, data));
        ring_seq = ~ring_seq;
        reg_expect(RING_DROPS, 32'h0, "RING_DROPS after ring_rst_n");

        // ring_rst_n while a write is open: it completes, its reply is lost
        mb_high = 32'hFFFF_FFFF;
        for (int i = 0; i < config_count; i++) begin
          if (ring_config[i][38:32] == MB0 + 1) mb_high = ring_config[i][31:0];
        end
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        ring_send({6'd0, 2'd1, ring_seq, MB0 + 7'd1}, mb_high ^ 32'h0000_00F0);
        ring_seq = ~ring_seq;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_clocks(5);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_clocks(30);
        rx_head.delete();
        rx_data.delete();
        rx_cycle.delete();
        reg_expect(MB0 + 1, mb_high ^ 32'h0000_00F0, "MB1 written across ring_rst_n");
        reg_write(MB0 + 1, mb_high);
      end
    join
    wait_output(block_count, 100000, "reset_ring");
    check_counters(1'b1);
  endtask

  task automatic run_framing();
    logic [31:0] value;
    int errors;
    errors = int'(meta[11]);
    gap_percent = 10;
    drive_phase(0);
    wait_output(blocks_before(phase_start(1)), 100000, "before the first framing error");
    for (int e = 1; e <= errors; e++) begin
      int waited;
      fork
        drive_phase(2 * e - 1);
        begin
          waited = 0;
          value = 32'h1;
          while (value[0] && waited < 40) begin
            reg_read(STATUS, value);
            waited++;
          end
          if (value[0]) miss($sformatf("framing error %0d: CTRL.enable still set", e));
          enable_requested = 1'b0;
          watch_ready_low = 1'b1;
          reg_expect(FRAMING_ERRORS, e, "FRAMING_ERRORS");
          reg_expect(CTRL, 0, "CTRL after a framing error", 32'h1);
          clocks(30);
          watch_ready_low = 1'b0;
          enable();
          reg_read(STATUS, value);
          if (value[2] != 1'b1 || value[0] != 1'b1)
            miss($sformatf("framing error %0d: STATUS %08x after enable, expected enabled and discarding", e,
                           value));
        end
      join
      drive_phase(2 * e);
      wait_output(blocks_before(phase_start(2 * e + 1)), 100000, "after a framing error");
    end
    if (meta[12] != 0) begin
      status_sweep(phase_start(2 * errors + 1), int'(meta[12]));
      drive_phase(2 * errors + 2);
      wait_output(blocks_before(phase_start(2 * errors + 3)), 100000, "after the STATUS sweep");
      if (meta[14] != 0) begin
        loop_edge_restarts(phase_start(2 * errors + 3), int'(meta[14]));
        drive_phase(2 * errors + 4);
      end
      wait_output(block_count, 100000, "after the last restart");
      errors += int'(meta[12]) + 1 + int'(meta[14]);
    end
    reg_expect(FRAMING_ERRORS, errors, "FRAMING_ERRORS at the end");
    check_counters(1'b0);
  endtask

  // The beats from first on are triples: a one-quad tile start A, a one-beat block without coef_last
  // whose framing error restarts the block, and a one-beat block that the discard swallows. Trial t
  // offers the faulty beat t cycles after A's beat, so the restart sweeps across A's start and selection
  // one cycle at a time. Whatever the cycle, the counters and BUDGET must agree: either BLOCKS_CODED is
  // one up and BUDGET is NTB less A's length, or neither has changed (BUDGET may hold NTB from A's
  // start). A segment of A on pkt_* means that A was selected.
  task automatic loop_edge_restarts(input int first, input int trials);
    logic [31:0] value;
    logic [31:0] coded;
    logic [31:0] empty;
    logic [31:0] coded_before;
    logic [31:0] empty_before;
    logic [31:0] budget_before;
    int selected_from;
    string outcomes;
    gap_percent = 0;
    selected_from = -1;
    outcomes = "";
    reg_read(BLOCKS_CODED, coded_before);
    reg_read(BLOCKS_EMPTY, empty_before);
    reg_read(BUDGET, budget_before);
    for (int t = 0; t < trials; t++) begin
      int block;
      int plane;
      int waited;
      longint charged;
      bit selected;
      block = blocks_before(first + 3 * t);
      plane = finest_fit(block, ntb_value, 0);
      charged = (plane < 0) ? 0 : candidate_length(block, plane);

      drive_beats(first + 3 * t, first + 3 * t + 1);
      clocks(t);
      drive_beats(first + 3 * t + 1, first + 3 * t + 2);
      waited = 0;
      value = 32'h1;
      while (value[0] && waited < 40) begin
        reg_read(STATUS, value);
        waited++;
      end
      if (value[0]) miss($sformatf("restart %0d cycles after a tile start: CTRL.enable still set", t));
      enable_requested = 1'b0;
      watch_ready_low = 1'b1;

      reg_read(BLOCKS_CODED, coded);
      reg_read(BLOCKS_EMPTY, empty);
      reg_read(BUDGET, value);
      selected = coded != coded_before;
      if (plane < 0 || coded - coded_before > 1 || empty != empty_before)
        miss($sformatf("restart %0d cycles after a tile start: BLOCKS_CODED %0d to %0d, BLOCKS_EMPTY %0d to %0d",
                       t, coded_before, coded, empty_before, empty));
      else if (selected && longint'(value) != ntb_value - charged)
        miss($sformatf("restart %0d cycles after a tile start: counted, but BUDGET %0d, not %0d - %0d", t, value,
                       ntb_value, charged));
      else if (!selected && value != budget_before && longint'(value) != ntb_value)
        miss($sformatf("restart %0d cycles after a tile start: not counted, but BUDGET %0d (was %0d, NTB %0d)", t,
                       value, budget_before, ntb_value));
      if (resolved_included[block] && !selected)
        miss($sformatf("restart %0d cycles after a tile start: its segment left, but it was not counted", t));
      if (selected && selected_from < 0) selected_from = t;
      if (!selected && selected_from >= 0)
        miss($sformatf("restart %0d cycles after a tile start: not counted, though the one %0d cycles after it was",
                       t, selected_from));
      outcomes = {outcomes, selected ? "c" : (longint'(value) == ntb_value && value != budget_before) ? "s" : "."};
      coded_before = coded;
      empty_before = empty;
      budget_before = value;

      clocks(10);
      watch_ready_low = 1'b0;
      enable();
      drive_beats(first + 3 * t + 2, first + 3 * t + 3);
    end
    // c counted, s started (BUDGET took NTB), . neither, one a cycle from 0
    $display("NOTE restarts after a one-quad tile start: %s", outcomes);
    if (selected_from <= 0) miss("the restarts did not cross the selection of the tile start");
  endtask

  // The beats from first on are pairs: a one-beat tile start without coef_last, then a one-beat block
  // with it. The first error comes in normal operation, each later one right after the discarding has
  // ended, with a read of STATUS swept across it. While the enable bit is set STATUS must show
  // discarding, until the error clears the enable bit.
  task automatic status_sweep(input int first, input int trials);
    logic [31:0] status;
    logic [31:0] value;
    int waited;
    gap_percent = 0;
    for (int t = 0; t <= trials; t++) begin
      if (t == 0) begin
        drive_beats(first, first + 1);
      end else begin
        @(negedge ring_clk);
        fork
          reg_read(STATUS, status);
          begin
            clocks(20 + (t - 1) % 32);
            drive_beats(first + 2 * t, first + 2 * t + 1);
          end
        join
        if (status[0] && !status[2])
          miss($sformatf("STATUS %08x around a framing error on a tile's first beat: enabled, not discarding",
                         status));
      end
      waited = 0;
      value = 32'h1;
      while (value[0] && waited < 40) begin
        reg_read(STATUS, value);
        waited++;
      end
      if (value[0]) miss($sformatf("framing error %0d of the STATUS sweep: CTRL.enable still set", t));
      enable_requested = 1'b0;
      watch_ready_low = 1'b1;
      clocks(10);
      watch_ready_low = 1'b0;
      enable();
      drive_beats(first + 2 * t + 1, first + 2 * t + 2);
    end
  endtask

  // pkt_ready
  always @(negedge clk) begin
    pkt_ready <= !pkt_hold && chance(pkt_ready_percent);
  end

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 40_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("MISS watchdog after %0d ns, output at block %0d of %0d", limit_ns, next_block, block_count);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // case vectors and the scoreboard of one case
  task automatic load_case(input string name, input string records_name);
    int n;
    case_dir = {"tests/cases/", name, "/"};
    $readmemh({case_dir, "meta.hex"}, meta);
    beat_count = int'(meta[0]);
    block_count = int'(meta[1]);
    phase_count = int'(meta[2]);
    resume_count = int'(meta[6]);
    exact_mode = meta[7][0];
    config_count = int'(meta[9]);
    ntb_value = longint'(meta[8]);
    if (beat_count == 0 || block_count == 0) abandon({"no vectors in ", case_dir});
    $readmemh({case_dir, "beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({case_dir, records_name}, records, 0, block_count * RECORD_WORDS - 1);
    $readmemh({case_dir, "ring.hex"}, ring_config, 0, config_count - 1);
    n = 0;
    for (int b = 0; b < block_count; b++) begin
      if (resume_mark(b)) begin
        resume_blocks[n] = b;
        n++;
      end
    end

    next_block = 0;
    precinct_start = 0;
    budget = 0;
    ntb_ambiguous = 1'b0;
    ntb_other = 0;
    restarts_seen = 0;
    resume_taken = 0;
    resumes_silent = 0;
    stream_index = 0;
    word_misses = 0;
    frame_open = 1'b0;
    frame_length = 0;
    reset_marker_taken = 1'b0;
    for (int b = 0; b < MAX_RECORDS; b++) begin
      resolved_included[b] = 1'b0;
      resolved_plane[b] = -1;
      resolved_length[b] = 0;
      ntb_other_taken[b] = 1'b0;
    end
    clear_scoreboard_counters();
    $display("NOTE case %s: %0d beats, %0d blocks, %0d phases", name, beat_count, block_count, phase_count);
  endtask

  // the model's word stream for this coder count, in cases where no coder can sit out
  task automatic load_stream();
    if (exact_mode) begin
      stream_length = int'(meta[3 + num_coders - 2]);
      $readmemh({case_dir, $sformatf("stream%0d.hex", num_coders)}, stream, 0, stream_length - 1);
    end
  endtask

  // rst_n between two cases of one run, then the second case from its own configuration
  task automatic next_case(input string name);
    @(negedge clk);
    rst_n = 1'b0;
    enable_requested = 1'b0;
    restart_due = 1'b1;
    clocks(4);
    watch_ready_low = 1'b1;
    clocks(2);
    @(negedge clk);
    rst_n = 1'b1;
    load_case(name, "blocks.hex");
    load_stream();
    ring_clocks(8);
    reg_expect(CTRL, 32'h0, "CTRL after rst_n", 32'h1);
    configure();
    clocks(20);
    watch_ready_low = 1'b0;
    enable();
  endtask

  // main sequence
  initial begin
    logic [31:0] id;

    coef_valid = 1'b0;
    coef_data = 64'h0;
    coef_desc = 24'h0;
    coef_last = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pkt_hold = 1'b0;
    pkt_ready_percent = 100;
    gap_percent = 0;
    misses = 0;
    misses_printed = 0;
    cycle = 0;
    ring_cycle = 0;
    ring_words = 0;
    ring_seq = 1'b0;
    reset_age = 0;
    low_cycles = 0;
    ring_low_cycles = 0;
    ring_reset_age = 0;
    watch_ready_low = 1'b1;
    enable_requested = 1'b0;
    restart_due = 1'b0;
    words_seen = 0;
    output_words = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // +records= names another records file of the case, such as one with a wrong CRC that must fail
    if (!$value$plusargs("records=%s", records_file)) records_file = "blocks.hex";

    lfsr = 32'h1F2E_3D4C;
    for (int i = 0; i < test_name.len(); i++) lfsr = lfsr * 33 + 32'(test_name[i]);
    load_case(test_name, records_file);

    power_up();
    reg_read(ID, id);
    num_coders = int'(id[11:8]);
    if (id[31:16] != 16'h4C52 || id[7:0] != 8'h01 || num_coders < 2 || num_coders > 4) begin
      miss($sformatf("ID %08x", id));
      num_coders = 3;
    end
    load_stream();
    reg_expect(CTRL, 32'h0, "CTRL after reset", 32'h1);
    reg_expect(WEIGHT0 + 2, 32'h1010_1010, "WEIGHT2 after reset");
    reg_expect(MB0, 32'hFFFF_FFFF, "MB0 after reset");
    reg_expect(STATUS, 32'h0, "STATUS after reset", 32'h1F);
    configure();
    clocks(20);
    watch_ready_low = 1'b0;
    enable();

    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "edges", "coders": run_exact();
      "predictor": run_predictor();
      "order": run_order();
      "budget": run_budget();
      "ntb": run_ntb();
      "reset_clk": run_reset_clk();
      "reset_ring": run_reset_ring();
      "framing": run_framing();
      "gap": run_gap();
      "stall": run_stall();
      "config": run_config();
      default: miss({"unknown test ", test_name});
    endcase
    check_end_of_stream();

    $display("NOTE %0d words, %0d frames, %0d blocks, %0d cycles", output_words, frames_seen, block_count, cycle);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d misses", misses);
    end
    $finish;
  end

endmodule
