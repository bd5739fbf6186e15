// ----------------------------------------------------------------------------
// itria_pkg.sv : shared widths and the group descriptor
// ----------------------------------------------------------------------------
package itria_pkg;

    // sizes
    localparam int ANTENNAS    = 4;
    localparam int RING_SLOTS  = 5;
    localparam int SLOTS       = 5;
    localparam int WINDOW      = 8;
    localparam int PILOT_BITS  = 14;
    localparam int COEF_BITS   = 10;
    localparam int ACC_BITS    = 25;
    localparam int EST_BITS    = 16;

    // one precoding group on its way through the rings
    typedef struct packed {
        logic [6:0] group;
        logic [2:0] prbs;
        logic [1:0] set0;
        logic [1:0] set1;
        logic [3:0] served;
        logic       last;
    } group_desc_t;

endpackage
