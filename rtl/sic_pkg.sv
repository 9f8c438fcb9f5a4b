// Shared types of Dulcimer-SIC
package sic_pkg;

  localparam int NCAND_MAX = 16;
  localparam int NBINS = 32;
  localparam int NTAPS = 4;

  // one candidate cell
  typedef struct packed {
    logic [11:0] nid;
    logic [15:0] inc0;
    logic [15:0] step;
  } cand_t;

  // configuration set, as the ring shadow holds it
  typedef struct packed {
    cand_t [NCAND_MAX-1:0] cand;
    logic [12:0] shape_m;
    logic [3:0]  shape_nsym;
    logic [10:0] m0;
    logic [7:0]  n_slot;
    logic [3:0]  l_start;
    logic [4:0]  ncand;
    logic [31:0] thr;
    logic [15:0] gain_scale;
    logic [3:0]  comb;
    logic [11:0][3:0] koff;
  } cfg_t;

endpackage
