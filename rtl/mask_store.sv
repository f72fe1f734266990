module mask_store (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [8:0]  word_symbol,
  input  logic [63:0] word_mask,
  input  logic [31:0] word_scale,

  input  logic        flag_valid,
  input  logic        flag_all,
  input  logic [8:0]  flag_first,
  input  logic [8:0]  flag_end,

  input  logic        lookup_valid,
  input  logic [8:0]  lookup_symbol,
  output logic [63:0] read_mask,
  output logic [31:0] read_scale,
  output logic        lookup_keep,

  output logic        clearing,
  output logic        holding
);

  logic reset_n_q;

  always_ff @(posedge clock) begin
    reset_n_q <= reset_n;
  end

  // clear after reset
  logic       clear_active;
  logic [7:0] clear_address;
  logic       clear_write;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_write = clear_active && reset_n_q;
  assign clearing = clear_active;

  // pending words, four slots shared by the banks and the word that the writer holds
  // After a catch-up, the word of the symbol that the sync leaves and that of a landing symbol
  // that ends soon after can join words that beats still hold back, so the store holds four
  // before it holds the LLR input, and a fifth waits in the writer, which the look-up reads as
  // well. A word accepted for an address drops an older one of the same
  // address, so the slots' addresses differ: each bank writes its lowest full slot, in any
  // order, and the look-up takes the one whose address it reads. A slot whose address is
  // flagged drops its word, which the flag hides anyway.
  localparam int SLOTS = 4;

  logic                   slot_ready;
  logic                   word_accept;
  logic [1:0]             bank_read;
  logic [1:0]             bank_write;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_free;
  logic [SLOTS-1:0]       slot_accept;
  logic [SLOTS-1:0]       slot_drop;
  logic [SLOTS-1:0]       slot_next;
  logic [1:0][SLOTS-1:0]  slot_full;
  logic [1:0][SLOTS-1:0]  slot_first;
  logic [SLOTS-1:0]       slot_write;
  logic [SLOTS-1:0][8:0]  slot_address;
  logic [SLOTS-1:0][63:0] slot_mask;
  logic [SLOTS-1:0][31:0] slot_scale;
  logic [1:0][63:0]       write_mask;
  logic [1:0][31:0]       write_scale;
  logic [1:0][7:0]        write_address;
  logic [511:0]           flag_set;
  logic [SLOTS-1:0][8:0]  slot_offset;
  logic                   range_valid;
  logic                   range_all;
  logic [8:0]             range_first;
  logic [8:0]             range_length;

  assign word_ready = slot_ready;

  // Full slots hold the LLR input until a word is written in a cycle without a look-up. Beats may
  // leave a bank no such cycle for long, and the words that wait then would be lost.
  assign holding = &slot_valid;
  assign word_accept = word_valid && slot_ready;

  always_comb begin
    // the lowest free slot takes a word, and each bank writes its lowest full slot
    slot_free = ~slot_valid & (slot_valid + 1'b1);
    slot_write = '0;
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = lookup_valid && (lookup_symbol[0] == bank[0]);
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_full[bank][slot] = slot_valid[slot] && (slot_address[slot][0] == bank[0]);
      end
      slot_first[bank] = slot_full[bank] & (~slot_full[bank] + 1'b1);
      bank_write[bank] = |slot_full[bank] && !bank_read[bank];
      write_mask[bank] = '0;
      write_scale[bank] = '0;
      write_address[bank] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_mask[bank] = write_mask[bank] | (slot_mask[slot] & {64{slot_first[bank][slot]}});
        write_scale[bank] = write_scale[bank] | (slot_scale[slot] & {32{slot_first[bank][slot]}});
        write_address[bank] = write_address[bank] | (slot_address[slot][8:1] & {8{slot_first[bank][slot]}});
        slot_write[slot] = slot_write[slot] || (bank_write[bank] && slot_first[bank][slot]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_accept[slot] = word_accept && slot_free[slot];
      slot_offset[slot] = slot_address[slot] - range_first;
      slot_drop[slot] = (range_valid && (range_all || (slot_offset[slot] < range_length)))
                        || (word_accept && (slot_address[slot] == word_symbol));
      slot_next[slot] = slot_accept[slot] || (slot_valid[slot] && !slot_write[slot] && !slot_drop[slot]);
    end
  end

  // held reads
  // A look-up of the address that the bank read last, with no write or clear since, takes the word that the
  // memory still holds at its output and leaves the memory's clock off.
  logic [1:0]      bank_fetch;
  logic [1:0]      held_valid;
  logic [1:0][7:0] held_address;

  for (genvar bank = 0; bank < 2; bank++) begin : held
    assign bank_fetch[bank] = bank_read[bank] && !(held_valid[bank] && held_address[bank] == lookup_symbol[8:1]);

    always_ff @(posedge clock) begin
      if (!reset_n_q) begin
        held_valid[bank] <= 1'b0;
      end else if (clear_write || bank_write[bank]) begin
        held_valid[bank] <= 1'b0;
      end else if (bank_fetch[bank]) begin
        held_valid[bank] <= 1'b1;
      end
    end

    always_ff @(posedge clock) begin
      if (bank_fetch[bank]) begin
        held_address[bank] <= lookup_symbol[8:1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      slot_valid <= '0;
      slot_ready <= 1'b0;
    end else begin
      slot_valid <= slot_next;
      slot_ready <= !clear_active && !(&slot_next);
    end
  end

  always_ff @(posedge clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_accept[slot]) begin
        slot_mask[slot] <= word_mask;
        slot_scale[slot] <= word_scale;
        slot_address[slot] <= word_symbol;
      end
    end
  end

  // memories, the clear first and the look-up before the pending word
  logic [1:0][63:0] bank_mask;
  logic [1:0][31:0] bank_scale;

  for (genvar bank = 0; bank < 2; bank++) begin : memories
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;

    assign chip_enable = clear_write || bank_fetch[bank] || bank_write[bank];
    assign write_enable = clear_write || !bank_read[bank];

    always_comb begin
      if (clear_active) begin
        address = clear_address;
      end else if (bank_read[bank]) begin
        address = lookup_symbol[8:1];
      end else begin
        address = write_address[bank];
      end
    end

    sram_256x64 mask_memory (
      .clock       (clock),
      .scan_enable (scan_enable),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (clear_active ? {32{idc_pkg::CODE_KEEP}} : write_mask[bank]),
      .read_data   (bank_mask[bank])
    );

    sram_256x32 scale_memory (
      .clock       (clock),
      .scan_enable (scan_enable),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (clear_active ? {4{idc_pkg::SCALE_UNITY}} : write_scale[bank]),
      .read_data   (bank_scale[bank])
    );
  end

  // keep flags
  // A flagged address reads keep. A range of symbols that the grid steps over, first up to
  // the one before end, is decoded in one cycle and set in the next; the word accepted for an
  // address clears its flag, and a set in the same cycle wins. The decode is split at 16
  // addresses: each group of 16 lies wholly in the range, holds its first address or holds its
  // end, and the group that holds the first or the end takes one of two masks of its low bits.
  // A range that wraps past address 511 may have its first and end in one group, which then
  // takes both masks.
  logic [511:0] keep_flag;
  logic [31:0]  group_whole;
  logic [31:0]  group_first;
  logic [31:0]  group_end;
  logic [15:0]  low_first;
  logic [15:0]  low_end;
  logic [31:0]  set_whole;
  logic [31:0]  set_first;
  logic [31:0]  set_end;
  logic [31:0]  clear_group;
  logic [15:0]  clear_low;
  logic [511:0] flag_clear;
  logic         range_wrap_next;
  logic         range_all_next;
  logic         range_one_group;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= flag_valid;
    end
  end

  always_comb begin
    range_all_next = flag_all || (flag_first == flag_end);
    range_wrap_next = flag_first > flag_end;
    range_one_group = flag_first[8:4] == flag_end[8:4];
  end

  always_ff @(posedge clock) begin
    if (flag_valid) begin
      range_all <= range_all_next;
      range_first <= flag_first;
      range_length <= flag_end - flag_first;
      for (int g = 0; g < 32; g++) begin
        if (range_all_next) begin
          group_whole[g] <= 1'b1;
        end else if (range_wrap_next) begin
          group_whole[g] <= (g[4:0] > flag_first[8:4]) || (g[4:0] < flag_end[8:4]);
        end else begin
          group_whole[g] <= (g[4:0] > flag_first[8:4]) && (g[4:0] < flag_end[8:4]);
        end
        group_first[g] <= g[4:0] == flag_first[8:4];
        group_end[g] <= (g[4:0] == flag_end[8:4]) && (range_wrap_next || !range_one_group);
      end
      for (int l = 0; l < 16; l++) begin
        low_first[l] <= (l[3:0] >= flag_first[3:0])
                        && (range_wrap_next || !range_one_group || (l[3:0] < flag_end[3:0]));
        low_end[l] <= l[3:0] < flag_end[3:0];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      set_whole[g] = range_valid && group_whole[g];
      set_first[g] = range_valid && group_first[g];
      set_end[g] = range_valid && group_end[g];
      clear_group[g] = word_accept && (g[4:0] == word_symbol[8:4]);
    end
    for (int l = 0; l < 16; l++) begin
      clear_low[l] = l[3:0] == word_symbol[3:0];
    end
    for (int a = 0; a < 512; a++) begin
      flag_set[a] = set_whole[a / 16] || (set_first[a / 16] && low_first[a % 16])
                    || (set_end[a / 16] && low_end[a % 16]);
      flag_clear[a] = clear_group[a / 16] && clear_low[a % 16];
    end
  end

  // the look-up's flag, which deselects the store as a disabled grid does
  // A word that waits in the writer has not yet cleared its address's flag, and is read in
  // its place.
  logic writer_match;

  assign writer_match = word_valid && (word_symbol == lookup_symbol);
  assign lookup_keep = keep_flag[lookup_symbol] && !writer_match;

  always_ff @(posedge clock) begin
    if (!reset_n_q) begin
      keep_flag <= '0;
    end else if (range_valid || word_accept) begin
      keep_flag <= (keep_flag & ~flag_clear) | flag_set;
    end
  end

  // read word of the last look-up
  // The bank, slot and pending selects are kept in one copy per 16 bits of the word,
  // because a single register drives 96 multiplexers across the store.
  localparam int COPIES = 6;

  logic [SLOTS-1:0]             slot_match;
  logic [COPIES-1:0]            read_bank;
  logic [COPIES-1:0]            read_pending;
  logic [COPIES-1:0][SLOTS-1:0] read_slot;
  logic [COPIES-1:0]            read_writer;
  logic [95:0]                  writer_word;
  logic [95:0]                  pending_word;
  logic [95:0]                  memory_word;
  logic [95:0]                  read_word;
  logic [SLOTS-1:0][95:0]       slot_words;
  logic [1:0][95:0]             memory_words;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : compares
    assign slot_match[slot] = slot_valid[slot] && (slot_address[slot] == lookup_symbol);
    assign slot_words[slot] = {slot_scale[slot], slot_mask[slot]};
  end

  always_ff @(posedge clock) begin
    if (lookup_valid) begin
      read_bank <= {COPIES{lookup_symbol[0]}};
      // The writer's word is newer than any slot of its address. Taken in this cycle, it is
      // in its slot when the memory word arrives; else it still waits in the writer.
      if (writer_match) begin
        read_writer <= {COPIES{!word_accept}};
        read_pending <= {COPIES{word_accept}};
        read_slot <= {COPIES{slot_accept}};
      end else begin
        read_writer <= '0;
        read_pending <= {COPIES{|slot_match}};
        read_slot <= {COPIES{slot_match}};
      end
    end
  end

  // A slot that the look-up matches is not written while the look-up holds its bank, and a
  // slot is filled only when free, so its word is still the same when the memory word arrives.
  for (genvar copy = 0; copy < COPIES; copy++) begin : selects
    localparam int LOW = 16 * copy;

    always_comb begin
      pending_word[LOW +: 16] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        pending_word[LOW +: 16] = pending_word[LOW +: 16] | (slot_words[slot][LOW +: 16] & {16{read_slot[copy][slot]}});
      end
    end
    assign memory_word[LOW +: 16] = read_bank[copy] ? memory_words[1][LOW +: 16] : memory_words[0][LOW +: 16];
    assign read_word[LOW +: 16] = read_writer[copy] ? writer_word[LOW +: 16]
                                  : (read_pending[copy] ? pending_word[LOW +: 16] : memory_word[LOW +: 16]);
  end

  for (genvar bank = 0; bank < 2; bank++) begin : words
    assign memory_words[bank] = {bank_scale[bank], bank_mask[bank]};
  end

  // The writer holds a word that waits until it is taken.
  assign writer_word = {word_scale, word_mask};

  assign read_mask = read_word[63:0];
  assign read_scale = read_word[95:64];

endmodule
