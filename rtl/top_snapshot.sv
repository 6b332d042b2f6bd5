// Snapshot memory access

module top_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_frozen,
  input  logic        write_valid,
  input  logic [10:0] write_addr,
  input  logic        read_enable,
  input  logic [10:0] read_addr,
  output logic [2:0]  bank_enable,
  output logic        bank_write,
  output logic [8:0]  bank_row,
  input  logic [63:0] bank0_read_data,
  input  logic [63:0] bank1_read_data,
  input  logic [63:0] bank2_read_data,
  output logic [63:0] read_data
);

  logic [1:0] read_bank_1;
  logic [1:0] read_bank_2;

  // Ring writes while open, reads while frozen
  assign bank_write = ~ring_frozen;
  assign bank_row = ring_frozen ? read_addr[8:0] : write_addr[8:0];

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    assign bank_enable[bank] = ring_frozen ? read_enable & (read_addr[10:9] == bank)
                                           : write_valid & (write_addr[10:9] == bank);
  end

  // Follow each read to its data two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_1 <= 2'd0;
      read_bank_2 <= 2'd0;
    end else begin
      read_bank_1 <= read_addr[10:9];
      read_bank_2 <= read_bank_1;
    end
  end

  // Select the bank after the wrappers' registers
  // Addresses 1,536 to 2,047 (only a scan load sets one) name no word and read as 0.
  always_comb begin
    case (read_bank_2)
      2'd0:    read_data = bank0_read_data;
      2'd1:    read_data = bank1_read_data;
      2'd2:    read_data = bank2_read_data;
      default: read_data = 64'd0;
    endcase
  end

endmodule
