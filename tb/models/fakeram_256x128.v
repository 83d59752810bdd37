// Project model of fakeram_256x128

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0]     memory [0:255];
  reg [8*256-1:0] stuck_text;
  reg [8*256-1:0] instance_name;
  reg             stuck;
  integer         text_length;
  integer         name_length;
  integer         start;
  integer         offset;
  reg             same;
  reg [31:0]      slice_mask;
  reg [8*9-1:0]   slice_text;
  reg             in_slice;
  integer         slice;

  // Find out whether +sram_stuck names this instance
  initial begin
    stuck = 1'b0;
    stuck_text = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_text)) begin
      $sformat(instance_name, "%m");
      text_length = 0;
      while (text_length < 256 && stuck_text[8*text_length +: 8] != 8'd0) begin
        text_length = text_length + 1;
      end
      name_length = 0;
      while (name_length < 256 && instance_name[8*name_length +: 8] != 8'd0) begin
        name_length = name_length + 1;
      end
      for (start = 0; start + text_length <= name_length; start = start + 1) begin
        same = text_length > 0;
        for (offset = 0; offset < text_length; offset = offset + 1) begin
          if (instance_name[8*(start+offset) +: 8] != stuck_text[8*offset +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          stuck = 1'b1;
        end
      end

      // Keep the fault to the slices that +stuck_slices names. The slice is
      // found by its own instance name, since a netlist renames the levels
      // below it.
      if (stuck && $value$plusargs("stuck_slices=%d", slice_mask)) begin
        in_slice = 1'b0;
        for (slice = 0; slice < 4; slice = slice + 1) begin
          $sformat(slice_text, "u_slice%0d.", slice);
          for (start = 0; start + 9 <= name_length; start = start + 1) begin
            if (slice_mask[slice] && instance_name[8*start +: 72] == slice_text[71:0]) begin
              in_slice = 1'b1;
            end
          end
        end
        stuck = in_slice;
      end
    end
  end

  // Read the old word, then write
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stuck ? (memory[addr_in] | 128'd8) : memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
