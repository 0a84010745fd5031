// Multicast arbiter package

package mca_pkg;

  // Ring and store sizes
  localparam int SLOTS = 192;
  localparam int SLOT_BITS = 8;
  localparam int STORE_DEPTH = 256;
  localparam int GROUPS = SLOTS / 16;

  // Fabric sizes
  localparam int SLICES = 8;
  localparam int PORTS_PER_SLICE = 4;
  localparam int PORTS = SLICES * PORTS_PER_SLICE;
  localparam int CLASSES = 8;

  // Record and codeword
  localparam int RECORD_BITS = 120;
  localparam int CODE_BITS = 128;
  localparam int CLASS_LSB = 117;
  localparam int CREDIT_BITS = 6;

  // Descriptor fields
  localparam int DESC_SLOT_LSB = 152;
  localparam int DESC_RECORD_LSB = 32;

  // Free-slot interface kinds
  localparam logic [1:0] KIND_RELEASE = 2'b01;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'b10;

  // Hamming column of a data bit: the (i+1)-th value in 3..127 that is not a power of two
  function automatic logic [6:0] data_column(input int index);
    int count;
    logic [6:0] value;
    count = 0;
    data_column = '0;
    for (int v = 3; v < 128; v++) begin
      value = v[6:0];
      if ((value & (value - 7'd1)) != 7'd0) begin
        if (count == index)
          data_column = value;
        count++;
      end
    end
  endfunction

  // Hamming check masks, one row of record bits for each check bit
  function automatic logic [7*RECORD_BITS-1:0] check_masks();
    logic [6:0] column;
    check_masks = '0;
    for (int i = 0; i < RECORD_BITS; i++) begin
      column = data_column(i);
      for (int j = 0; j < 7; j++)
        check_masks[j * RECORD_BITS + i] = column[j];
    end
  endfunction

  // Evaluate the masks once, so that encoding a signal unrolls only seven parity trees
  localparam logic [7*RECORD_BITS-1:0] CHECK_MASKS = check_masks();

  // Encode a record into a (128,120) SEC-DED codeword
  function automatic logic [CODE_BITS-1:0] secded_encode(input logic [RECORD_BITS-1:0] record);
    logic [6:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(record & CHECK_MASKS[j * RECORD_BITS +: RECORD_BITS]);
    secded_encode = {^{check, record}, check, record};
  endfunction

  // Syndrome of a received codeword
  function automatic logic [6:0] secded_syndrome(input logic [CODE_BITS-1:0] code);
    for (int j = 0; j < 7; j++)
      secded_syndrome[j] = code[RECORD_BITS + j] ^ (^(code[RECORD_BITS-1:0] & CHECK_MASKS[j * RECORD_BITS +: RECORD_BITS]));
  endfunction

endpackage
