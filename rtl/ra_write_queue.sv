// Write queue of the segment halves and the write stage at the macro pins
//
// Front words come up to two a cycle and alternate between two FIFO banks. A VLC word takes the write
// port in the cycle it appears, and a block's VLC tail follows when no VLC word is waiting, so neither
// queues. Addresses are counted at the pop side from the first word of each block. A dropped candidate's
// front and VLC words are not taken at all, and its words already in the banks are discarded when
// popped, so a dropped candidate neither fills the queue nor holds the broadcast.
module ra_write_queue #(
  parameter int BANK_DEPTH = 5,
  parameter int NEARLY_FULL = 4
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        front_push0,
  input  logic [63:0] front_data0,
  input  logic        front_first0,
  input  logic        front_push1,
  input  logic [63:0] front_data1,
  input  logic        front_half,
  input  logic        vlc_valid,
  input  logic [63:0] vlc_data,
  input  logic        vlc_first,
  input  logic        vlc_half,
  input  logic        vlc_loading,
  input  logic        vlc_loading_half,
  input  logic        tail_ready,
  input  logic [63:0] tail_data,
  input  logic        tail_first,
  input  logic        tail_half,
  input  logic        tail_releasing,
  output logic        tail_taken,
  input  logic [1:0]  drop,
  output logic        write_valid,
  output logic        write_half,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic [1:0]  empty_next,
  output logic        busy,
  output logic        nearly_full
);

  localparam int COUNT_BITS = $clog2(BANK_DEPTH + 1);
  localparam int LEVEL_BITS = $clog2(2 * BANK_DEPTH + 3);

  // Words of a dropped candidate
  logic                       front_take0;
  logic                       front_take1;
  logic                       vlc_take;
  logic                       vlc_discard;

  assign front_take0 = front_push0 && !drop[front_half];
  assign front_take1 = front_push1 && !drop[front_half];
  assign vlc_take = vlc_valid && !drop[vlc_half];
  assign vlc_discard = vlc_valid && drop[vlc_half];

  // Bank entry: first word of a block, half, data
  logic                       push_bank;
  logic                       pop_bank;
  logic [1:0]                 bank_push;
  logic [65:0]                bank_push_data0;
  logic [65:0]                bank_push_data1;
  logic [1:0]                 bank_pop;
  logic [65:0]                bank_head0;
  logic [65:0]                bank_head1;
  logic [65:0]                front_head;
  logic [COUNT_BITS-1:0]      bank_count0;
  logic [COUNT_BITS-1:0]      bank_count1;

  logic                       pop_front;
  logic                       pop;
  logic [65:0]                entry;
  logic                       entry_vlc;
  logic                       entry_first;
  logic                       entry_half;
  logic                       entry_drop;
  logic [7:0]                 front_address;
  logic [7:0]                 vlc_address;
  logic [7:0]                 entry_address;
  logic [9:0]                 pending;
  logic [9:0]                 pending_next;
  logic [LEVEL_BITS-1:0]      level;

  // Front banks in push order
  always_comb begin
    bank_push = '0;
    bank_push_data0 = {front_first0, front_half, front_data0};
    bank_push_data1 = {front_first0, front_half, front_data0};
    if (front_take0) begin
      bank_push[push_bank] = 1'b1;
    end
    if (front_take1) begin
      bank_push[!push_bank] = 1'b1;
      if (push_bank) begin
        bank_push_data0 = {1'b0, front_half, front_data1};
      end else begin
        bank_push_data1 = {1'b0, front_half, front_data1};
      end
    end
  end

  ra_word_fifo #(
    .WIDTH (66),
    .DEPTH (BANK_DEPTH)
  ) u_bank0 (
    .clk       (clk),
    .clear     (clear),
    .push      (bank_push[0]),
    .push_data (bank_push_data0),
    .pop       (bank_pop[0]),
    .head      (bank_head0),
    .count     (bank_count0)
  );

  ra_word_fifo #(
    .WIDTH (66),
    .DEPTH (BANK_DEPTH)
  ) u_bank1 (
    .clk       (clk),
    .clear     (clear),
    .push      (bank_push[1]),
    .push_data (bank_push_data1),
    .pop       (bank_pop[1]),
    .head      (bank_head1),
    .count     (bank_count1)
  );

  assign front_head = pop_bank ? bank_head1 : bank_head0;

  // One word a cycle: VLC word, then VLC tail, then front
  assign tail_taken = tail_ready && !vlc_take;
  assign pop_front = !vlc_take && !tail_ready && ((pop_bank ? bank_count1 : bank_count0) != '0);
  assign pop = vlc_take || tail_ready || pop_front;
  assign bank_pop[0] = pop_front && !pop_bank;
  assign bank_pop[1] = pop_front && pop_bank;
  assign entry_vlc = vlc_take || tail_ready;

  always_comb begin
    if (vlc_take) begin
      entry = {vlc_first, vlc_half, vlc_data};
    end else if (tail_ready) begin
      entry = {tail_first, tail_half, tail_data};
    end else begin
      entry = front_head;
    end
  end

  assign entry_first = entry[65];
  assign entry_half = entry[64];
  assign entry_drop = drop[entry_half];

  always_comb begin
    if (entry_vlc) begin
      entry_address = entry_first ? 8'd255 : vlc_address - 8'd1;
    end else begin
      entry_address = entry_first ? 8'd0 : front_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      push_bank <= 1'b0;
      pop_bank <= 1'b0;
      front_address <= '0;
      vlc_address <= '0;
    end else begin
      push_bank <= push_bank ^ (front_take0 ^ front_take1);
      if (pop_front) begin
        pop_bank <= !pop_bank;
        front_address <= entry_address;
      end
      if (pop && entry_vlc) begin
        vlc_address <= entry_address;
      end
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop && !entry_drop;
    end
  end

  always_ff @(posedge clk) begin
    write_half <= entry_half;
    write_address <= entry_address;
    write_data <= entry[63:0];
  end

  // Words per half from when they exist until written or discarded; a VLC word counts from its load
  // into the aligner's register and the tail from its release, and a front word only if it is taken
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      pending_next[5 * h +: 5] = pending[5 * h +: 5];
      if (front_take0 && (int'(front_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] + 5'd1;
      end
      if (front_take1 && (int'(front_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] + 5'd1;
      end
      if (vlc_loading && (int'(vlc_loading_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] + 5'd1;
      end
      if (tail_releasing && (int'(tail_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] + 5'd1;
      end
      if (pop && entry_drop && (int'(entry_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] - 5'd1;
      end
      if (vlc_discard && (int'(vlc_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] - 5'd1;
      end
      if (write_valid && (int'(write_half) == h)) begin
        pending_next[5 * h +: 5] = pending_next[5 * h +: 5] - 5'd1;
      end
      empty_next[h] = (pending_next[5 * h +: 5] == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  // Queue level seen by the broadcast
  assign level = LEVEL_BITS'(bank_count0) + LEVEL_BITS'(bank_count1) + LEVEL_BITS'(vlc_take)
               + LEVEL_BITS'(tail_ready);

  always_ff @(posedge clk) begin
    if (clear) begin
      nearly_full <= 1'b0;
    end else begin
      nearly_full <= (int'(level) >= NEARLY_FULL);
    end
  end

  assign busy = pop || write_valid || vlc_valid;

  always_ff @(posedge clk) begin
    assert (!front_push1 || front_push0) else $error("second front word without the first");
  end

endmodule
