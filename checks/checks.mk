# PROJECT CHECKS
# The project's own checks of what sign-off does not measure. Each writes to
# build/checks/ and fails when its inputs are missing. CHECK_STAGE names the
# databases that the scan and Vt checks read, in the flow's BUILD_ROOT, and the flat
# timing and power checks read the sign-off runs under SIGNOFF_ROOT.
CHECK_STAGE ?= final
CHECK_LOGS := build/checks/logs
SIGNOFF_ROOT ?= build/signoff
export SIGNOFF_ROOT

.PHONY: checks check_xprop check_scan check_vt_share check_flat_timing check_idle_power

checks: check_xprop check_scan check_vt_share check_flat_timing check_idle_power

check_xprop:
	checks/xprop.sh

check_scan:
	checks/scan_shift.sh tr_tile $(CHECK_STAGE)
	checks/scan_shift.sh oncilla_tr $(CHECK_STAGE)

check_vt_share:
	@mkdir -p $(CHECK_LOGS)
	for level in tr_tile oncilla_tr; do \
	  ODB=$(BUILD_ROOT)/$$level/$(CHECK_STAGE).odb openroad -exit -no_init -threads 1 checks/vt_share.tcl \
	    > $(CHECK_LOGS)/vt_share_$$level.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |cells each|ERROR|^Error' $(CHECK_LOGS)/vt_share_$$level.log; \
	  [ $$status = 0 ] || exit 1; \
	done

check_flat_timing:
	@mkdir -p $(CHECK_LOGS)
	for corner in slow fast; do \
	  CORNER=$$corner sta -no_init -exit -threads $(THREADS) checks/flat_timing.tcl \
	    > $(CHECK_LOGS)/flat_timing_$$corner.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) |insertion|  gen_tile|  top|WNS|enable slack|^Error' $(CHECK_LOGS)/flat_timing_$$corner.log; \
	  [ $$status = 0 ] || exit 1; \
	done

check_idle_power:
	checks/idle_power.sh
