// Output register of a three-entry FIFO, as a resynthesis has it
// Written by hand for tests/test_own_eco_equiv.py; pointer 3 selects 0, and entry 1 is read from Q_N.

module fifo_out (clk, rst_n, pointer_next, write_data, out);
  input clk;
  input rst_n;
  input [1:0] pointer_next;
  input [2:0] write_data;
  output out;
  wire \u_fifo.read_pointer[0] ;
  wire \u_fifo.read_pointer[1] ;
  wire entry_0;
  wire entry_1_n;
  wire entry_1;
  wire entry_2;
  wire low_pair;
  wire high_entry;
  wire next;

  sg13g2_dfrbpq_1 \u_fifo.read_pointer[0]$_DFFE_PP0P_  (
    .Q(\u_fifo.read_pointer[0] ),
    .CLK(clk),
    .D(pointer_next[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_fifo.read_pointer[1]$_DFFE_PP0P_  (
    .Q(\u_fifo.read_pointer[1] ),
    .CLK(clk),
    .D(pointer_next[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_fifo.g_entry[0].stored$_DFF_P_  (
    .Q(entry_0),
    .CLK(clk),
    .D(write_data[0]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbp_1 \u_fifo.g_entry[1].stored$_DFF_P_  (
    .Q(),
    .Q_N(entry_1_n),
    .CLK(clk),
    .D(write_data[1]),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_fifo.g_entry[2].stored$_DFF_P_  (
    .Q(entry_2),
    .CLK(clk),
    .D(write_data[2]),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _0_ (
    .A(entry_1_n),
    .Y(entry_1)
  );
  sg13g2_mux2_1 _1_ (
    .A0(entry_0),
    .A1(entry_1),
    .S(\u_fifo.read_pointer[0] ),
    .X(low_pair)
  );
  sg13g2_nor2b_1 _2_ (
    .A(\u_fifo.read_pointer[0] ),
    .B_N(entry_2),
    .Y(high_entry)
  );
  sg13g2_mux2_1 _3_ (
    .A0(low_pair),
    .A1(high_entry),
    .S(\u_fifo.read_pointer[1] ),
    .X(next)
  );
  sg13g2_dfrbpq_1 \u_fifo.out$_DFF_PP0_  (
    .Q(out),
    .CLK(clk),
    .D(next),
    .RESET_B(rst_n)
  );
endmodule
