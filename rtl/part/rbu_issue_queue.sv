// Four issued bundles, each kept from its issue until its last test has started.
module rbu_issue_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // issue engine
  input  logic        alloc,
  input  logic [23:0] alloc_leaf,
  input  logic [4:0]  alloc_count,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        push,
  output logic        room,
  output logic        empty,

  // fetch control
  output logic        fetch_waiting,
  output logic [23:0] fetch_leaf,
  input  logic        fetch_taken,

  // test sequencer
  output logic [4:0]  read_count,
  output logic [4:0]  read_triangles,
  input  logic [3:0]  read_entry,
  output logic [7:0]  read_slot,
  input  logic        read_next,
  input  logic        release_bundle
);

  logic [3:0][28:0]     header;    // count, leaf
  logic [3:0][3:0][31:0] words;
  logic [2:0] write_ptr;
  logic [2:0] fetch_ptr;
  logic [2:0] read_ptr;
  logic [2:0] test_ptr;
  logic [2:0] held;

  // ENTRY REGISTERS
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        header_clk;
    logic [28:0] header_value;

    rbu_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (alloc & (write_ptr[1:0] == 2'(i))),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_value <= {alloc_count, alloc_leaf};
    end

    assign header[i] = header_value;

    for (genvar w = 0; w < 4; w++) begin : g_word
      logic        word_clk;
      logic [31:0] word_value;

      rbu_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_valid & (write_ptr[1:0] == 2'(i)) & (word_index == 2'(w))),
        .test_enable (test_enable),
        .rst_n       (rst_n),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_value <= word_data;
      end

      assign words[i][w] = word_value;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      fetch_ptr <= 3'd0;
      read_ptr <= 3'd0;
      test_ptr <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (fetch_taken) begin
        fetch_ptr <= fetch_ptr + 3'd1;
      end
      if (read_next) begin
        read_ptr <= read_ptr + 3'd1;
      end
      if (release_bundle) begin
        test_ptr <= test_ptr + 3'd1;
      end
    end
  end

  assign held = write_ptr - test_ptr;
  assign room = held != 3'd4;
  assign empty = held == 3'd0;

  // READ PORTS
  logic [3:0][31:0] read_words;
  logic [28:0]      fetch_header;
  logic [28:0]      read_header;
  logic [31:0]      read_word;

  assign fetch_waiting = fetch_ptr != write_ptr;
  assign fetch_header = header[fetch_ptr[1:0]];
  assign read_header = header[read_ptr[1:0]];
  assign fetch_leaf = fetch_header[23:0];
  assign read_count = read_header[28:24];
  assign read_triangles = read_header[23:19];
  assign read_words = words[read_ptr[1:0]];
  assign read_word = read_words[read_entry[3:2]];
  assign read_slot = read_word[8 * read_entry[1:0] +: 8];

endmodule
