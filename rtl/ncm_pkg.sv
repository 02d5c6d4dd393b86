// Shared constants of Biwa-NCM
package ncm_pkg;

  // lanes per group of the hard macro
  localparam int LANES_DEFAULT = 40;

  // cell list
  localparam int CELLS = 32;

  // command opcodes
  localparam logic [3:0] OPCODE_SEED = 4'h1;
  localparam logic [3:0] OPCODE_CELL = 4'h2;
  localparam logic [3:0] OPCODE_RUN = 4'h3;
  localparam logic [3:0] OPCODE_CLEAR = 4'h4;

  // configuration registers
  localparam logic [6:0] REGISTER_GAINS = 7'h00;
  localparam logic [6:0] REGISTER_FSTEP_LOW = 7'h01;
  localparam logic [6:0] REGISTER_FSTEP_HIGH = 7'h02;
  localparam logic [6:0] REGISTER_SSS_LOW = 7'h03;
  localparam logic [6:0] REGISTER_SSS_HIGH = 7'h04;
  localparam logic [6:0] REGISTER_COEF_FIRST = 7'h10;
  localparam logic [6:0] REGISTER_COEF_LAST = 7'h2F;
  localparam logic [6:0] REGISTER_RSEL = 7'h40;
  localparam logic [6:0] REGISTER_RDATA = 7'h41;
  localparam logic [6:0] REGISTER_STATUS = 7'h7F;

endpackage
