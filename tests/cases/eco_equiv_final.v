// Output register of a three-entry FIFO, as a final netlist has it
// Written by hand for tests/test_own_eco_equiv.py; pointer 3 selects entry 2.

module fifo_out (clk, rst_n, scan_en, scan_in, pointer_next, write_data, out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input [1:0] pointer_next;
  input [2:0] write_data;
  output out;
  wire \u_fifo.read_pointer[0] ;
  wire \u_fifo.read_pointer[1] ;
  wire entry_0;
  wire entry_1;
  wire entry_2;
  wire low_pair;
  wire selected;
  wire selected_late;

  sg13g2_dfrbpq_1 \u_fifo.read_pointer[0]$_DFFE_PP0P_  (.CLK(clk), .D(pointer_next[0]), .RESET_B(rst_n),
    .Q(\u_fifo.read_pointer[0] ));
  sg13g2_dfrbpq_1 \u_fifo.read_pointer[1]$_DFFE_PP0P_  (.CLK(clk), .D(pointer_next[1]), .RESET_B(rst_n),
    .Q(\u_fifo.read_pointer[1] ));
  sg13g2_dfrbpq_1 \u_fifo.g_entry[0].stored$_DFF_P_  (.CLK(clk), .D(write_data[0]), .RESET_B(rst_n), .Q(entry_0));
  sg13g2_dfrbpq_1 \u_fifo.g_entry[1].stored$_DFF_P_  (.CLK(clk), .D(write_data[1]), .RESET_B(rst_n), .Q(entry_1));
  sg13g2_dfrbpq_1 \u_fifo.g_entry[2].stored$_DFF_P_  (.CLK(clk), .D(write_data[2]), .RESET_B(rst_n), .Q(entry_2));
  sg13g2_mux2_1 _1_ (.A0(entry_0), .A1(entry_1), .S(\u_fifo.read_pointer[0] ), .X(low_pair));
  sg13g2_mux2_1 _2_ (.A0(low_pair), .A1(entry_2), .S(\u_fifo.read_pointer[1] ), .X(selected));
  sg13g2_buf_1 hold1 (.A(selected), .X(selected_late));
  sg13g2_sdfrbpq_1 \u_fifo.out$_DFF_PP0_  (.CLK(clk), .D(selected_late), .RESET_B(rst_n), .SCD(scan_in),
    .SCE(scan_en), .Q(out));
endmodule
