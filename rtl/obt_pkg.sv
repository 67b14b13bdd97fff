// Widths and field positions shared by the tile and the top.
package obt_pkg;

  // FORMATS
  localparam int NodeBits = 576;
  localparam int RayBits = 256;
  localparam int TagBits = 7;
  localparam int SlotBits = 3;
  localparam int SlotsPerTile = 6;
  localparam int ChildBits = 48;
  localparam int Children = 8;
  localparam int W16Bits = 27;   // sign, exponent[9:0], significand[15:0]
  localparam int R12Bits = 23;   // sign, exponent[9:0], significand[11:0]
  localparam int ExponentBits = 10;

  // PIPELINE
  localparam int FrontCycles = 11;   // front end start to done

  // NODE FIELDS
  localparam int NodeOriginLsb = 0;
  localparam int NodeRotationLsb = 96;
  localparam int NodeScaleLsb = 168;
  localparam int NodeChildLsb = 192;

  // RAY FIELDS
  localparam int RayOriginLsb = 0;
  localparam int RayDirLsb = 96;
  localparam int RayTminLsb = 192;
  localparam int RayTmaxLsb = 224;

  // RESULT FIELDS
  localparam int OrderBits = 24;
  localparam logic [23:0] IdentityOrder = 24'o76543210;
  localparam logic [31:0] ResetMissDist = 32'h7F80_0000;

endpackage
