// =============================================================================
// lcor_lane_fifo.sv : lane word queue with registered ready
// =============================================================================

module lcor_lane_fifo
  import lcor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic [31:0] lane_data,
  output logic        lane_ready,

  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop
);

  // The head register holds one word and the store the rest, so the decoder
  // reads its head straight from flops.
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;
  localparam int INDEX_BITS  = $clog2(STORE_DEPTH);
  localparam int FILL_BITS   = $clog2(FIFO_DEPTH);

  logic [STORE_DEPTH-1:0][31:0] store;
  logic [INDEX_BITS-1:0]        write_index;
  logic [INDEX_BITS-1:0]        read_index;
  logic [INDEX_BITS-1:0]        write_index_next;
  logic [INDEX_BITS-1:0]        read_index_next;
  logic [FILL_BITS-1:0]         store_count;
  logic [FILL_BITS-1:0]         store_count_up;
  logic [FILL_BITS-1:0]         store_count_down;
  logic                         push;
  logic                         head_free;
  logic                         store_empty;
  logic                         refill;
  logic                         bypass;
  logic                         store_push;


  // The pop arrives late in the cycle, so every value that it selects is
  // formed beforehand.
  assign write_index_next = (write_index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : write_index + 1'b1;
  assign read_index_next  = (read_index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : read_index + 1'b1;
  assign store_count_up   = store_count + 1'b1;
  assign store_count_down = store_count - 1'b1;

  assign push        = lane_valid & lane_ready;
  assign head_free   = ~head_valid | pop;
  assign store_empty = store_count == '0;
  assign refill      = head_free & ~store_empty;
  assign bypass      = head_free & store_empty & push;
  assign store_push  = push & ~bypass;

  // ---------------------------------------------------------------------------
  // Ready register
  // ---------------------------------------------------------------------------
  // Ready leaves out this cycle's pop, which keeps the decoder's late pop off
  // the port. A word accepted while ready is high always finds a free entry.
  // In the cycle in which the port leaves reset and the store is still being
  // reset, ready is set from the empty store and not from the old count.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lane_ready <= 1'b0;
    end else if (!rst_n) begin
      lane_ready <= 1'b1;
    end else if (push) begin
      lane_ready <= store_count < FILL_BITS'(unsigned'(STORE_DEPTH - 1));
    end else begin
      lane_ready <= store_count < FILL_BITS'(unsigned'(STORE_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= refill | push;
    end
  end

  // The pop only opens the head's clock gate, so the next word is chosen
  // without it.
  logic        head_clock;
  logic [31:0] next_word;

  assign next_word = store_empty ? lane_data : store[read_index];

  lcor_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_word <= next_word;
  end

  // ---------------------------------------------------------------------------
  // Store
  // ---------------------------------------------------------------------------
  // Every accepted word is written at the write index. A word that goes
  // straight to the head leaves the index where it is, so the copy is unused.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [31:0] word;

    lcor_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_index == INDEX_BITS'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= lane_data;
    end

    assign store[entry] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_index <= write_index_next;
      end
      if (refill) begin
        read_index <= read_index_next;
      end
      if (store_push && !refill) begin
        store_count <= store_count_up;
      end else if (refill && !store_push) begin
        store_count <= store_count_down;
      end
    end
  end

endmodule
