.PHONY: sram-lead sram-lead-selftest sram-clock sram-clock-selftest

# the last stage report before the final fill; the check reads it and starts no layout run
SRAM_LEAD_REPORT ?= $(BUILD)/grebe_bf/eco/stage.rpt
SRAM_LEAD_DIR ?= $(BUILD)/checks/sram_lead
SRAM_LEAD_BAD ?= $(BUILD)/checks/bad/sram_lead

sram-lead: $(SRAM_LEAD_REPORT)
	@mkdir -p $(SRAM_LEAD_DIR)
	@$(PYTHON) checks/sram_lead.py $(SRAM_LEAD_REPORT) > $(SRAM_LEAD_DIR)/sram_lead.log 2>&1; \
	status=$$?; cat $(SRAM_LEAD_DIR)/sram_lead.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(SRAM_LEAD_DIR)/sram_lead.log | grep -q '^PASS'; then exit 0; fi; \
	tail -n 1 $(SRAM_LEAD_DIR)/sram_lead.log | grep -q '^FAIL' || echo "FAIL: sram-lead, exit $$status"; \
	exit 1

# bad inputs: SRAM 0 even leading its registers by 2 ps at the fast corner and by 200 ps at the slow one, and the section left out
sram-lead-selftest: $(SRAM_LEAD_REPORT)
	@mkdir -p $(SRAM_LEAD_BAD)
	@test -f $(SRAM_LEAD_REPORT) || { echo "FAIL: sram-lead-selftest, no $(SRAM_LEAD_REPORT)"; exit 1; }
	@awk '$$1 == "fast:" { fast = 1 } fast && !moved && $$1 == "SRAM" && $$2 == 0 && $$3 == "even" { moved = 1; \
		printf "  SRAM 0 even clock %7.1f ps, memory-port registers %7.1f ps, lead %5.1f ps\n", $$9 - 2, $$9, 2; next } { print }' \
		$(SRAM_LEAD_REPORT) > $(SRAM_LEAD_BAD)/late.rpt
	@awk '!moved && $$1 == "SRAM" && $$2 == 0 && $$3 == "even" { moved = 1; \
		printf "  SRAM 0 even clock %7.1f ps, memory-port registers %7.1f ps, lead %5.1f ps\n", $$9 - 200, $$9, 200; next } { print }' \
		$(SRAM_LEAD_REPORT) > $(SRAM_LEAD_BAD)/early.rpt
	@sed '/^== clock arrivals/,/^== /{/^== summary/!d}' $(SRAM_LEAD_REPORT) > $(SRAM_LEAD_BAD)/no_section.rpt
	@cmp -s $(SRAM_LEAD_REPORT) $(SRAM_LEAD_BAD)/late.rpt && { echo "FAIL: sram-lead-selftest, no SRAM 0 even line to move"; exit 1; } || true
	@failed=0; \
	for case in late early no_section; do \
		case $$case in \
			late) reason="^fast SRAM 0 even lead 2.0 ps below" ;; \
			early) reason="^slow SRAM 0 even lead 200.0 ps above" ;; \
			*) reason="no clock arrivals section" ;; \
		esac; \
		if $(PYTHON) checks/sram_lead.py $(SRAM_LEAD_BAD)/$$case.rpt > $(SRAM_LEAD_BAD)/$$case.log 2>&1; then \
			echo "selftest: sram-lead passed on the $$case input"; failed=1; \
		elif ! grep -q "$$reason" $(SRAM_LEAD_BAD)/$$case.log; then \
			echo "selftest: sram-lead failed on the $$case input, but not for the reason it must"; failed=1; \
		else \
			echo "selftest: sram-lead failed on the $$case input as it must:"; \
			grep -h "$$reason" $(SRAM_LEAD_BAD)/$$case.log | grep -v '^FAIL'; grep '^FAIL: sram-lead' $(SRAM_LEAD_BAD)/$$case.log; \
		fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: sram-lead-selftest"; exit 1; fi; \
	echo "PASS: sram-lead-selftest, the check failed on all three bad inputs"

# every SRAM clock pin reached from clk through buffers and inverters, never below a clock gate
SRAM_CLOCK_NETLIST ?= $(BUILD)/grebe_bf/final/grebe_bf.v

sram-clock:
	@test -f $(SRAM_CLOCK_NETLIST) || { echo "FAIL: sram-clock, no $(SRAM_CLOCK_NETLIST)"; exit 1; }
	@mkdir -p $(SRAM_LEAD_DIR)
	@$(PYTHON) checks/sram_clock.py --netlist $(SRAM_CLOCK_NETLIST) > $(SRAM_LEAD_DIR)/sram_clock.log 2>&1; \
	status=$$?; grep '^FAIL' $(SRAM_LEAD_DIR)/sram_clock.log || tail -n 1 $(SRAM_LEAD_DIR)/sram_clock.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SRAM_LEAD_DIR)/sram_clock.log | grep -q '^PASS'; then \
		echo "FAIL: sram-clock, exit $$status"; exit 1; fi

# bad input: the final netlist with SRAM pair 0 hung below its port's write-data clock gate
sram-clock-selftest:
	@mkdir -p $(SRAM_LEAD_BAD)
	@$(PYTHON) checks/sram_clock.py --netlist $(SRAM_CLOCK_NETLIST) --make-bad $(SRAM_LEAD_BAD)/gated.v
	@if $(MAKE) --no-print-directory sram-clock SRAM_CLOCK_NETLIST=$(SRAM_LEAD_BAD)/gated.v > $(SRAM_LEAD_BAD)/gated.log 2>&1; then \
		echo "FAIL: sram-clock-selftest, the check passed on a gated SRAM clock"; exit 1; fi
	@grep -q 'u_data_gate.u_icg' $(SRAM_LEAD_BAD)/gated.log || { echo "FAIL: sram-clock-selftest, failed for another reason"; exit 1; }
	@grep '^FAIL: sram-clock' $(SRAM_LEAD_BAD)/gated.log
	@echo "PASS: sram-clock-selftest, the check failed on the gated SRAM clock"
