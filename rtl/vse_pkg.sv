// Engine types
package vse_pkg;

  // Pixel geometry
  localparam int ROW_PIXELS = 2048;
  localparam int LOOK_AHEAD = 16;

  // Coefficient set
  // The history weight leads the set, so that every older field keeps its bit positions.
  typedef struct packed {
    logic [1:0]  history_weight;
    logic [7:0]  gain_ll;
    logic [7:0]  gain_lr;
    logic [7:0]  gain_rl;
    logic [7:0]  gain_rr;
    logic [5:0]  hist_scale_l;
    logic [5:0]  hist_scale_r;
    logic [11:0] hist_offset_l;
    logic [11:0] hist_offset_r;
    logic [11:0] hist_row_offset_l;
    logic [11:0] hist_row_offset_r;
    logic [7:0]  edge_threshold;
    logic [7:0]  merge_threshold;
    logic        history_enable;
  } coeff_t;

  // Sticky error flags of the compute domain
  typedef struct packed {
    logic cam_length_r;
    logic cam_length_l;
    logic row_drop_r;
    logic row_drop_l;
    logic hist_stray;
    logic hist_late;
    logic hist_long;
    logic hist_short;
  } errors_t;

endpackage
