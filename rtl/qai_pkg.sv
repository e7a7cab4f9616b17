// Field positions and constants shared by the top and the slice.
package qai_pkg;

  // QUAD FIELDS
  localparam int QUAD_W = 64;
  localparam int QX_LO = 0;
  localparam int QX_HI = 12;
  localparam int QY_LO = 13;
  localparam int QY_HI = 25;
  localparam int QCOV_LO = 26;
  localparam int QCOV_HI = 29;
  localparam int QSLOT_LO = 30;     // slot of pixel p at QSLOT_LO + 4p
  localparam int QN_LO = 46;
  localparam int QN_HI = 48;
  localparam int QTAG_LO = 49;
  localparam int QTAG_HI = 63;

  // PLANE RECORD FIELDS
  localparam int PLANE_W = 128;
  localparam int PA_LO = 0;
  localparam int PB_LO = 32;
  localparam int PC_LO = 64;
  localparam int PSLOT_LO = 96;
  localparam int PSLOT_HI = 99;
  localparam int PINDEX_LO = 100;
  localparam int PINDEX_HI = 102;
  localparam int PMODE_LO = 103;
  localparam int PMODE_HI = 104;

  localparam logic [1:0] MODE_PERSPECTIVE = 2'd0;
  localparam logic [1:0] MODE_LINEAR = 2'd1;
  localparam logic [1:0] MODE_FLAT = 2'd2;

  // PAYLOAD ROW FIELDS
  localparam int ROW_SLOT_LO = 0;
  localparam int ROW_X_LO = 16;
  localparam int ROW_Y_LO = 29;
  localparam int ROW_N_LO = 42;
  localparam int ROW_TAG_LO = 45;
  localparam int ROW_COV_LO = 60;

  // BEAT
  localparam int BEAT_W = 192;

  // RING WORD
  localparam int RING_W = 48;
  localparam logic [2:0] RING_READ = 3'b000;
  localparam logic [2:0] RING_WRITE = 3'b001;
  localparam logic [2:0] RING_READ_DATA = 3'b100;
  localparam logic [2:0] RING_WRITE_ACK = 3'b101;
  localparam logic [2:0] RING_BUSY = 3'b110;
  localparam logic [2:0] RING_ERROR = 3'b111;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h03;
  localparam logic [7:0] REG_QUADS = 8'h04;
  localparam logic [7:0] REG_PLANES = 8'h05;
  localparam logic [7:0] REG_FOLDS = 8'h06;
  localparam logic [7:0] REG_STALLS = 8'h07;
  localparam logic [7:0] REG_BEATS = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h5141_4901;

endpackage
