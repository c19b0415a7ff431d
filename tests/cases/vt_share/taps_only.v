// ----------------------------------------------------------------------------
// taps_only.v  Taps and fill without a standard cell
// ----------------------------------------------------------------------------

module taps_only ();
 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 FILLERxp5_ASAP7_75t_L fill_0 ();
 DECAPx2_ASAP7_75t_SL decap_0 ();
endmodule
