CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= build/mesolite_spr/6_final.v
XCHECK_NETLIST ?= $(SCAN_NETLIST)
XCHECK_SOURCE ?= .

.PHONY: scan-shift xcheck xcheck-netlist

# SIMULATOR CHECKS
scan-shift:
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift

xcheck:
	bash tools/xcheck.sh "" $(CHECKS_DIR)/xcheck_rtl $(XCHECK_SOURCE)

xcheck-netlist:
	bash tools/xcheck.sh $(XCHECK_NETLIST) $(CHECKS_DIR)/xcheck_netlist $(XCHECK_SOURCE)

# WALK GAP
# The longest run without a walk advance in the two workload runs of the RTL, from a
# monitor bound into the top level. The check must also fail on hot_bank, whose walks stall
# while its bench passes.
WALK_GAP_SOURCE ?= .

.PHONY: walk-gap walk-gap-bad
walk-gap:
	bash tools/walk_gap.sh workload 1 $(CHECKS_DIR)/walk_gap_workload $(WALK_GAP_SOURCE)
	bash tools/walk_gap.sh heavy_write 2 $(CHECKS_DIR)/walk_gap_heavy_write $(WALK_GAP_SOURCE)

walk-gap-bad:
	@status=0; bash tools/walk_gap.sh hot_bank 12 $(CHECKS_DIR)/walk_gap_hot_bank $(WALK_GAP_SOURCE) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "walk-gap-bad: the check failed on hot_bank, as it must"; \
	  else echo "walk-gap-bad: FAIL, exit $$status on hot_bank where 1 was expected"; exit 1; fi

# WALK ORDER
# Port-level cases of the STATE walk count after a MIGRATE and of BUSY answers ahead of WALK_DONE.
# tests/walk_order/before_mend.patch takes rtl/ back to before the fix of both faults. It is the
# output of git diff -R ed8384d~1 ed8384d -- rtl/. walk-order-bad applies it to a copy of rtl/, tb/
# and tests/ and passes only if the bench fails with state_count, write_busy and migrate_busy
# among the failed cases.
WALK_ORDER_SOURCE ?= .
WALK_ORDER_BAD = $(CHECKS_DIR)/walk_order_bad

.PHONY: walk-order walk-order-bad
walk-order:
	bash tools/walk_order.sh $(CHECKS_DIR)/walk_order $(WALK_ORDER_SOURCE)

walk-order-bad:
	rm -rf $(WALK_ORDER_BAD)
	mkdir -p $(WALK_ORDER_BAD)/source
	cp -r $(WALK_ORDER_SOURCE)/rtl $(WALK_ORDER_SOURCE)/tb $(WALK_ORDER_SOURCE)/tests $(WALK_ORDER_BAD)/source
	patch --forward -s -p1 -d $(WALK_ORDER_BAD)/source < $(WALK_ORDER_SOURCE)/tests/walk_order/before_mend.patch
	@status=0; bash tools/walk_order.sh $(WALK_ORDER_BAD) $(WALK_ORDER_BAD)/source || status=$$?; \
	  log=$(WALK_ORDER_BAD)/walk_order.log; \
	  if [ $$status -eq 1 ] && grep -q "^walk_order: state_count FAIL" $$log && grep -q "^walk_order: write_busy FAIL" $$log \
	    && grep -q "^walk_order: migrate_busy FAIL" $$log; then \
	    echo "walk-order-bad: state_count, write_busy and migrate_busy fail before the fix, as they must"; \
	  else echo "walk-order-bad: FAIL, exit $$status before the fix where 1 with state_count, write_busy and migrate_busy failing was expected"; exit 1; fi

# MUTANT SURVIVORS
# The two control survivors of the sign-off draw change rsp_data only in cycles with rsp_valid
# low, which the interface leaves free, so no bench can catch them. mutant-digests shows that
# difference in a bench run while every defined output agrees. mutant-proofs compares the ports in
# functional mode with rsp_data masked by rsp_valid. The mutant keeps its own copy only of the
# registers named by --differ, every other register is shared and checked at its next state, and
# the lemmas of tests/mutants/*_lemmas.sv close the induction. The chip-enable step runs as one
# check for each group of 20 outputs on MUTANT_PROOF_JOBS processes, since as a whole it did not
# finish in 7,200 s. mutant-proofs-bad must find the difference of rsp_valid_stuck.
MUTANT_SOURCE ?= .
CHIP_ENABLE_CHANNEL = 'member_table[0].table_macros.macro_channel[0]'
CHIP_ENABLE_REGISTERS = --unread $(CHIP_ENABLE_CHANNEL) --differ $(CHIP_ENABLE_CHANNEL) --differ core.lookup_match.held_word \
  --differ core.lookup_match.match_row --differ core.cursor.head_word --differ core.cursor.next_word \
  --differ core.cursor_lane.stage_member --differ core.cursor_lane.match_row --differ entry_row \
  --differ core.match_op --differ update_data --differ rsp_data

.PHONY: mutant-proofs mutant-proofs-bad mutant-digests
mutant-proofs mutant-proofs-bad: export MUTANT_PROOF_JOBS ?= $(THREADS)
mutant-proofs:
	bash tools/mutant_proof.sh tests/mutants/sram_valid_stuck.patch $(CHECKS_DIR)/mutant_proof_sram_valid $(MUTANT_SOURCE) \
	  --differ core.lookup_newest.copy_row --differ core.lookup_match.match_row --differ core.match_op \
	  --differ update_data --differ rsp_data
	MUTANT_PROOF_STEP=groups bash tools/mutant_proof.sh tests/mutants/chip_enable_stuck.patch \
	  $(CHECKS_DIR)/mutant_proof_chip_enable $(MUTANT_SOURCE) $(CHIP_ENABLE_REGISTERS)

# Without its lemmas the chip-enable step must fail, and no difference may be found
mutant-proofs-bad:
	@status=0; bash tools/mutant_proof.sh tests/mutants/rsp_valid_stuck.patch $(CHECKS_DIR)/mutant_proof_bad $(MUTANT_SOURCE) \
	  --differ rsp_data || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "mutant-proofs-bad: the proof found the difference, as it must"; \
	  else echo "mutant-proofs-bad: FAIL, exit $$status on rsp_valid_stuck where 1 was expected"; exit 1; fi
	@mkdir -p $(CHECKS_DIR); status=0; MUTANT_PROOF_STEP=groups MUTANT_PROOF_LEMMAS=no bash tools/mutant_proof.sh \
	  tests/mutants/chip_enable_stuck.patch $(CHECKS_DIR)/mutant_proof_bad_step $(MUTANT_SOURCE) $(CHIP_ENABLE_REGISTERS) \
	  > $(CHECKS_DIR)/mutant_proof_bad_step.txt 2>&1 || status=$$?; \
	  tail -4 $(CHECKS_DIR)/mutant_proof_bad_step.txt; \
	  if [ $$status -eq 2 ] && grep -q "and fails for [1-9]" $(CHECKS_DIR)/mutant_proof_bad_step.txt; then \
	    echo "mutant-proofs-bad: the step fails without the lemmas, as it must"; \
	  else echo "mutant-proofs-bad: FAIL, exit $$status on chip_enable_stuck without lemmas where a failed step was expected"; exit 1; fi

mutant-digests:
	bash tools/mutant_digest.sh tests/mutants/sram_valid_stuck.patch bubbles 8 $(CHECKS_DIR)/mutant_digest_sram_valid $(MUTANT_SOURCE)
	bash tools/mutant_digest.sh tests/mutants/chip_enable_stuck.patch bubbles 8 $(CHECKS_DIR)/mutant_digest_chip_enable $(MUTANT_SOURCE)
