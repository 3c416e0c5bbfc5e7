/* ==============================================================
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib   SLVT file name
   ============================================================== */
