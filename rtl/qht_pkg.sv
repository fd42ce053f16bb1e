// Sizes shared by the tile and the top
package qht_pkg;

    // phi cells per column, chosen after the first synthesis
    localparam int NPHI = 40;

endpackage
