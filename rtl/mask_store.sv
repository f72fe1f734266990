module mask_store (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [8:0]  word_symbol,
  input  logic [63:0] word_mask,
  input  logic [31:0] word_scale,

  input  logic        lookup_valid,
  input  logic [8:0]  lookup_symbol,
  output logic [63:0] read_mask,
  output logic [31:0] read_scale,

  output logic        clearing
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

  // pending word per bank
  logic [1:0]       bank_ready;
  logic [1:0]       bank_accept;
  logic [1:0]       bank_read;
  logic [1:0]       bank_write;
  logic [1:0]       pending_valid;
  logic [1:0][7:0]  pending_address;
  logic [1:0][63:0] pending_mask;
  logic [1:0][31:0] pending_scale;

  assign word_ready = word_symbol[0] ? bank_ready[1] : bank_ready[0];

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    assign bank_accept[bank] = word_valid && bank_ready[bank] && (word_symbol[0] == bank[0]);
    assign bank_read[bank] = lookup_valid && (lookup_symbol[0] == bank[0]);
    assign bank_write[bank] = pending_valid[bank] && !bank_read[bank];
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!reset_n_q) begin
        pending_valid[bank] <= 1'b0;
        bank_ready[bank] <= 1'b0;
      end else begin
        pending_valid[bank] <= bank_accept[bank] || (pending_valid[bank] && bank_read[bank]);
        bank_ready[bank] <= !clear_active && !bank_accept[bank] && !(pending_valid[bank] && bank_read[bank]);
      end
    end
  end

  // The pending words hold the clear word through the clear, so the write data needs no select.
  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!reset_n_q) begin
        pending_mask[bank] <= {32{idc_pkg::CODE_KEEP}};
        pending_scale[bank] <= {4{idc_pkg::SCALE_UNITY}};
      end else if (bank_accept[bank]) begin
        pending_mask[bank] <= word_mask;
        pending_scale[bank] <= word_scale;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_accept[bank]) begin
        pending_address[bank] <= word_symbol[8:1];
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

    assign chip_enable = clear_write || bank_read[bank] || bank_write[bank];
    assign write_enable = clear_write || !bank_read[bank];

    always_comb begin
      if (clear_active) begin
        address = clear_address;
      end else if (bank_read[bank]) begin
        address = lookup_symbol[8:1];
      end else begin
        address = pending_address[bank];
      end
    end

    sram_256x64 mask_memory (
      .clock       (clock),
      .scan_enable (scan_enable),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (pending_mask[bank]),
      .read_data   (bank_mask[bank])
    );

    sram_256x32 scale_memory (
      .clock       (clock),
      .scan_enable (scan_enable),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (pending_scale[bank]),
      .read_data   (bank_scale[bank])
    );
  end

  // read word of the last look-up
  // The bank and pending selects are kept in one copy per 16 bits of the word,
  // because a single register drives 96 multiplexers across the store.
  localparam int COPIES = 6;

  logic [1:0]        pending_match;
  logic [COPIES-1:0] read_bank;
  logic [COPIES-1:0] read_pending;
  logic [95:0]       pending_word;
  logic [95:0]       memory_word;
  logic [95:0]       read_word;
  logic [1:0][95:0]  pending_words;
  logic [1:0][95:0]  memory_words;

  for (genvar bank = 0; bank < 2; bank++) begin : compares
    assign pending_match[bank] = pending_valid[bank] && (pending_address[bank] == lookup_symbol[8:1]);
  end

  always_ff @(posedge clock) begin
    if (lookup_valid) begin
      read_bank <= {COPIES{lookup_symbol[0]}};
      read_pending <= {COPIES{pending_match[lookup_symbol[0]]}};
    end
  end

  // A pending word cannot be written or replaced while the look-up holds its bank,
  // so it is still the same one when the memory word arrives and is selected there.
  for (genvar copy = 0; copy < COPIES; copy++) begin : selects
    localparam int LOW = 16 * copy;

    assign pending_word[LOW +: 16] = read_bank[copy] ? pending_words[1][LOW +: 16] : pending_words[0][LOW +: 16];
    assign memory_word[LOW +: 16] = read_bank[copy] ? memory_words[1][LOW +: 16] : memory_words[0][LOW +: 16];
    assign read_word[LOW +: 16] = read_pending[copy] ? pending_word[LOW +: 16] : memory_word[LOW +: 16];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : words
    assign pending_words[bank] = {pending_scale[bank], pending_mask[bank]};
    assign memory_words[bank] = {bank_scale[bank], bank_mask[bank]};
  end

  assign read_mask = read_word[63:0];
  assign read_scale = read_word[95:64];

endmodule
