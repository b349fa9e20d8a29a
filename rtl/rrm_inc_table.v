// Increment table: inc0 and inc1 for each of the 16 pass indices.
module rrm_inc_table (
  input          clk,
  input          rst_n,
  input          write_en,
  input  [3:0]   write_index,
  input  [7:0]   write_data,
  output [127:0] table_out
);

  reg [127:0] table_q;
  integer     pass;

  // Reset value 0xF1 gives +1 for a hard 0 and -1 for a hard 1.
  always @(posedge clk) begin
    if (!rst_n) begin
      table_q <= {16{8'hF1}};
    end else begin
      for (pass = 0; pass < 16; pass = pass + 1) begin
        if (write_en && write_index == pass[3:0]) begin
          table_q[8*pass +: 8] <= write_data;
        end
      end
    end
  end

  assign table_out = table_q;

endmodule
