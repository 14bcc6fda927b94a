// Fragment-store port arbitration

module crop_store_access
  import crop_pkg::*;
(
  input  logic write_valid,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [STORE_BITS-1:0] write_data,
  input  logic read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic load_select,
  input  logic [MACROS-1:0] load_enable,
  input  logic [ADDRESS_BITS-1:0] load_color_address,
  input  logic [ADDRESS_BITS-1:0] load_pointer_address,
  input  logic [WORD_BITS-1:0] load_low,
  input  logic [WORD_BITS-1:0] load_high,
  input  logic [WORD_BITS-1:0] load_pointer,
  input  logic [MACROS-1:0] flush_enable,
  input  logic [ADDRESS_BITS-1:0] flush_color_address,
  input  logic [ADDRESS_BITS-1:0] flush_pointer_address,
  output logic [MACROS-1:0] macro_enable,
  output logic [MACROS-1:0] macro_write_enable,
  output logic [MACROS*ADDRESS_BITS-1:0] macro_address,
  output logic [STORE_BITS-1:0] macro_write_data
);

  logic [STORE_BITS-1:0] load_word;

  // Spread a load beat over the macros it may write
  for (genvar m = 0; m < MACROS; m++) begin : g_load_word
    if (m == MACROS - 1) begin : g_pointer
      assign load_word[WORD_BITS*m +: WORD_BITS] = load_pointer;
    end else if (m % 2 == 0) begin : g_low
      assign load_word[WORD_BITS*m +: WORD_BITS] = load_low;
    end else begin : g_high
      assign load_word[WORD_BITS*m +: WORD_BITS] = load_high;
    end
  end

  assign macro_write_data = load_select ? load_word : write_data;

  // Select each macro's request, pipeline first
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_enable[m] = 1'b0;
      macro_write_enable[m] = 1'b0;
      macro_address[ADDRESS_BITS*m +: ADDRESS_BITS] = read_address;
      if (write_valid) begin
        macro_enable[m] = 1'b1;
        macro_write_enable[m] = 1'b1;
        macro_address[ADDRESS_BITS*m +: ADDRESS_BITS] = write_address;
      end else if (read_enable) begin
        macro_enable[m] = 1'b1;
      end else if (load_enable[m]) begin
        macro_enable[m] = 1'b1;
        macro_write_enable[m] = 1'b1;
        if (m == MACROS - 1) begin
          macro_address[ADDRESS_BITS*m +: ADDRESS_BITS] = load_pointer_address;
        end else begin
          macro_address[ADDRESS_BITS*m +: ADDRESS_BITS] = load_color_address;
        end
      end else if (flush_enable[m]) begin
        macro_enable[m] = 1'b1;
        if (m == MACROS - 1) begin
          macro_address[ADDRESS_BITS*m +: ADDRESS_BITS] = flush_pointer_address;
        end else begin
          macro_address[ADDRESS_BITS*m +: ADDRESS_BITS] = flush_color_address;
        end
      end
    end
  end

endmodule
