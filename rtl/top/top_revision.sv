// ============================================================================
// top_revision.sv: metal-programmable version fields
// ============================================================================

module top_revision (
    output logic [7:0] id_version,
    output logic [3:0] tap_version
);

    // Release 1.1. Each bit is its own tie cell, and the layout places the
    // opposite tie cell beside it, so that a metal-only change can set any
    // version.
    localparam logic [7:0] ID_VERSION  = 8'h11;
    localparam logic [3:0] TAP_VERSION = 4'h2;

    // ------------------------------------------------------------------------
    // ID register version, major in bits 7:4 and minor in bits 3:0
    // ------------------------------------------------------------------------

    lvd_tie_cell #(.VALUE(ID_VERSION[0])) u_id_version_0 (.value(id_version[0]));
    lvd_tie_cell #(.VALUE(ID_VERSION[1])) u_id_version_1 (.value(id_version[1]));
    lvd_tie_cell #(.VALUE(ID_VERSION[2])) u_id_version_2 (.value(id_version[2]));
    lvd_tie_cell #(.VALUE(ID_VERSION[3])) u_id_version_3 (.value(id_version[3]));
    lvd_tie_cell #(.VALUE(ID_VERSION[4])) u_id_version_4 (.value(id_version[4]));
    lvd_tie_cell #(.VALUE(ID_VERSION[5])) u_id_version_5 (.value(id_version[5]));
    lvd_tie_cell #(.VALUE(ID_VERSION[6])) u_id_version_6 (.value(id_version[6]));
    lvd_tie_cell #(.VALUE(ID_VERSION[7])) u_id_version_7 (.value(id_version[7]));

    // ------------------------------------------------------------------------
    // IDCODE version, a count of releases
    // ------------------------------------------------------------------------

    lvd_tie_cell #(.VALUE(TAP_VERSION[0])) u_tap_version_0 (.value(tap_version[0]));
    lvd_tie_cell #(.VALUE(TAP_VERSION[1])) u_tap_version_1 (.value(tap_version[1]));
    lvd_tie_cell #(.VALUE(TAP_VERSION[2])) u_tap_version_2 (.value(tap_version[2]));
    lvd_tie_cell #(.VALUE(TAP_VERSION[3])) u_tap_version_3 (.value(tap_version[3]));

endmodule
