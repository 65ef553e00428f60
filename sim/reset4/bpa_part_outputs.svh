// Partition outputs forced unknown while VDD_BA is off, shared by the
// power-off and memory BIST simulations
`define BPA_FORCE_PART(p) \
    force p.pb_ack = 1'bx; \
    force p.pb_err = 1'bx; \
    force p.pb_rdata = 'x; \
    force p.rd_sum = 'x; \
    force p.bist_fail = 'x; \
    force p.st_state = 'x; \
    force p.st_bursts = 'x; \
    force p.st_nbins_m1 = 'x; \
    force p.st_overrun = 1'bx; \
    force p.st_mask_fail = 1'bx; \
    force p.st_fail_burst = 'x; \
    force p.st_fail_bin = 'x; \
    force p.st_above = 'x; \
    force p.st_below = 'x; \
    force p.st_ignored = 'x; \
    force p.scan_out = 'x;

`define BPA_RELEASE_PART(p) \
    release p.pb_ack; \
    release p.pb_err; \
    release p.pb_rdata; \
    release p.rd_sum; \
    release p.bist_fail; \
    release p.st_state; \
    release p.st_bursts; \
    release p.st_nbins_m1; \
    release p.st_overrun; \
    release p.st_mask_fail; \
    release p.st_fail_burst; \
    release p.st_fail_bin; \
    release p.st_above; \
    release p.st_below; \
    release p.st_ignored; \
    release p.scan_out;
