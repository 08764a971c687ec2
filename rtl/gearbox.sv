// Core to transmit gearbox

module gearbox (
  input  logic        core_clk,
  input  logic        core_por_rst_n,
  input  logic        core_rst_n,
  input  logic        tx_in_reset,
  input  logic        issue,
  input  logic        wr_en,
  input  logic [23:0] wr_data,
  input  logic        wr_first,
  output logic        room,
  output logic        ready,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_fp,
  input  logic        scan_en
);

  localparam logic [6:0] CREDIT_BYTES = 7'd58;
  localparam logic [4:0] START_WORDS = 5'd8;

  logic              accept;
  logic [1:0]        residue_count;
  logic [23:0]       residue;
  logic              residue_first;
  logic              push;
  logic [31:0]       packed_word;
  logic [4:0]        wr_ptr;
  logic [4:0]        wr_ptr_gray;
  logic [4:0]        wr_ptr_next;
  logic [4:0]        rd_ptr_gray_sync;
  logic [4:0]        rd_ptr_sync;
  logic [6:0]        issued;
  logic [6:0]        issued_next;
  logic [6:0]        outstanding;
  logic [32:0]       storage [16];
  logic [32:0]       read_word;
  logic [4:0]        rd_ptr;
  logic [4:0]        rd_ptr_gray;
  logic [4:0]        rd_ptr_next;
  logic [4:0]        wr_ptr_gray_sync;
  logic [4:0]        wr_ptr_sync;
  logic [4:0]        fill;
  logic              empty;
  logic              started;

  // Packer
  // Every restart begins at position 0 with an empty residue, so the first A1 opens a word.
  assign accept = wr_en & ready;
  assign push = accept && residue_count != 2'd0;

  assign packed_word = residue_count == 2'd1 ? {wr_data, residue[7:0]} :
                       residue_count == 2'd2 ? {wr_data[15:0], residue[15:0]} :
                                               {wr_data[7:0], residue};

  // Keep the residue
  // A write brings three bytes and a push takes four, so the count steps down by one modulo 4.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      residue_count <= '0;
      residue <= '0;
      residue_first <= 1'b0;
    end else if (!ready) begin
      residue_count <= '0;
      residue_first <= 1'b0;
    end else if (accept) begin
      residue_count <= residue_count - 2'd1;
      case (residue_count)
        2'd0: residue <= wr_data;
        2'd2: residue <= {16'h0000, wr_data[23:16]};
        2'd3: residue <= {8'h00, wr_data[23:8]};
        default: residue <= '0;
      endcase
      residue_first <= wr_first && residue_count == 2'd0;
    end
  end

  // Storage words
  // No reset, because the transmit side reads only words below the synchronized write pointer.
  for (genvar n = 0; n < 16; n++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [32:0] word;

    assign word_enable = push && wr_ptr[3:0] == 4'(n);

    clock_gate u_word_gate (
      .clk     (core_clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {residue_first, packed_word};
    end

    assign storage[n] = word;
  end

  // Write pointer
  // A core datapath reset keeps the pointer, so the transmit side drains what was written.
  // A transmit reset clears both pointers.
  assign wr_ptr_next = wr_ptr + 5'd1;

  always_ff @(posedge core_clk or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (tx_in_reset) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (push) begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Read pointer into the core
  sync_cell #(
    .WIDTH(5)
  ) u_sync_rd_ptr (
    .clk   (core_clk),
    .rst_n (core_por_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_ptr_sync[i] = ^(rd_ptr_gray_sync >> i);
    end
  end

  // Credit
  // Bytes issued count from the issue itself, so room covers everything still in the read
  // pipeline. At most 61 bytes are owed to the FIFO, which keeps it below 16 words.
  assign issued_next = issued + (issue ? 7'd3 : 7'd0);
  assign outstanding = issued_next - {rd_ptr_sync, 2'b00};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issued <= '0;
      room <= 1'b0;
    end else if (!ready) begin
      issued <= {rd_ptr_sync, 2'b00};
      room <= 1'b1;
    end else begin
      issued <= issued_next;
      room <= outstanding <= CREDIT_BYTES;
    end
  end

  // Raise ready on an empty FIFO
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else if (tx_in_reset) begin
      ready <= 1'b0;
    end else if (rd_ptr_gray_sync == wr_ptr_gray) begin
      ready <= 1'b1;
    end
  end

  // Write pointer into the transmit domain
  sync_cell #(
    .WIDTH(5)
  ) u_sync_wr_ptr (
    .clk   (tx_clk),
    .rst_n (tx_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wr_ptr_sync[i] = ^(wr_ptr_gray_sync >> i);
    end
  end

  // Transmit read side
  // Reading starts at eight words and stops on an empty FIFO, which then waits for eight
  // words again. Every empty cycle sends an idle word.
  assign fill = wr_ptr_sync - rd_ptr;
  assign empty = fill == 5'd0;
  assign rd_valid = started & ~empty;
  assign read_word = storage[rd_ptr[3:0]];
  assign rd_data = read_word[31:0];
  assign rd_fp = read_word[32];
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge tx_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      started <= 1'b0;
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
    end else begin
      if (empty) begin
        started <= 1'b0;
      end else if (fill >= START_WORDS) begin
        started <= 1'b1;
      end
      if (rd_valid) begin
        rd_ptr <= rd_ptr_next;
        rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
    end
  end

endmodule
