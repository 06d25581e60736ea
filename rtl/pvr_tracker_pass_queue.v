// Queue of page tags waiting for a page pass, in relocation order
module pvr_tracker_pass_queue (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       push,
  input  wire [4:0] push_tag,
  input  wire       pop,
  output wire [4:0] head,
  output wire       empty,
  output wire       empty_next
);

  reg  [4:0]   write_ptr;
  reg  [4:0]   read_ptr;
  reg  [5:0]   count;
  wire [159:0] words;
  wire [5:0]   count_next = count + {5'd0, push} - {5'd0, pop};

  // pointers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      count <= 6'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 5'd1;
      if (pop)
        read_ptr <= read_ptr + 5'd1;
      count <= count_next;
    end
  end

  // words
  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_word
      wire      word_clk;
      reg [4:0] word;

      pvr_clock_gate u_gate (
        .clk        (clk),
        .enable     (push & (write_ptr == i)),
        .test_mode  (test_mode),
        .gclk       (word_clk)
      );

      always @(posedge word_clk)
        word <= push_tag;

      assign words[5*i +: 5] = word;
    end
  endgenerate

  assign head = words[5*read_ptr +: 5];
  assign empty = (count == 6'd0);
  assign empty_next = (count_next == 6'd0);

endmodule
