# ============================================================================
# check_slvt.mk : SLVT share check and its failing case
# ============================================================================

SLVT_DESIGN ?= build/flow/gfr/final.odb
SLVT_BUILD  ?= build/checks/slvt

.PHONY: check-slvt check-slvt-bad

check-slvt:
	scripts/check_slvt $(SLVT_DESIGN)

# Three SLVT cells of five counted, so the check must fail. The fill and
# tap cells and the macro are excluded and must not dilute the share.
check-slvt-bad:
	mkdir -p $(SLVT_BUILD)
	printf '%s\n' \
	    'module slvt_bad (input a, output y);' \
	    '  wire n1, n2, n3, n4;' \
	    '  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));' \
	    '  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));' \
	    '  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));' \
	    '  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));' \
	    '  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(y));' \
	    '  TAPCELL_ASAP7_75t_R tap1 ();' \
	    '  FILLER_ASAP7_75t_R fill1 ();' \
	    '  DECAPx2_ASAP7_75t_R decap1 ();' \
	    '  fakeram_256x128 ram1 ();' \
	    'endmodule' > $(SLVT_BUILD)/slvt_bad.v
	scripts/check_slvt $(SLVT_BUILD)/slvt_bad.v > $(SLVT_BUILD)/bad.log; \
	    status=$$?; cat $(SLVT_BUILD)/bad.log; test $$status -eq 1
	grep -q '^FAIL  SLVT 60.00% of 5 standard cells' $(SLVT_BUILD)/bad.log
