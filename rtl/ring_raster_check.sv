// raster rules on the staged raster and zone pitch
module ring_raster_check
  import morlaix_pkg::*;
(
  input  logic [PAIR_BITS-1:0]  h_active,
  input  logic [ROW_BITS-1:0]   v_active,
  input  logic [PITCH_BITS-1:0] zone_w,
  input  logic [PITCH_BITS-1:0] zone_h,
  output logic                  raster_ok
);

  logic [PITCH_BITS+3:0]  zone_w_16;
  logic [PITCH_BITS+3:0]  zone_w_15;
  logic [PITCH_BITS+3:0]  zone_h_8;
  logic [PITCH_BITS+3:0]  zone_h_9;
  logic [2*PITCH_BITS-1:0] zone_area;

  logic size_ok;
  logic pitch_ok;
  logic columns_ok;
  logic rows_ok;
  logic area_ok;

  // raster size
  assign size_ok = (h_active != '0) & (h_active <= PAIR_BITS'(MAX_PAIRS)) & (v_active != '0) & (v_active <= ROW_BITS'(MAX_ROWS));

  assign pitch_ok = (zone_w >= PITCH_BITS'(4)) & (zone_h != '0);

  // grid covers the raster and every zone column and row has pairs
  assign zone_w_16 = {zone_w, 4'b0000};
  assign zone_w_15 = zone_w_16 - {4'b0000, zone_w};
  assign columns_ok = ({2'b00, h_active} > zone_w_15) & ({2'b00, h_active} <= zone_w_16);

  assign zone_h_8 = {1'b0, zone_h, 3'b000};
  assign zone_h_9 = zone_h_8 + {4'b0000, zone_h};
  assign rows_ok = ({1'b0, v_active} > zone_h_8) & ({1'b0, v_active} <= zone_h_9);

  // zone sum fits 32 bits
  assign zone_area = zone_w * zone_h;
  assign area_ok = zone_area <= (2*PITCH_BITS)'(MAX_ZONE_PAIRS);

  assign raster_ok = size_ok & pitch_ok & columns_ok & rows_ok & area_ok;

endmodule
