# Release 1.3 lost checks on bad register files

ECO3_LOST_BAD_DIR ?= $(ECO3_DIR)/lost_bad

# Release 1.3 lines of jtp_regs.v and their mutants
ECO3_UNREAD_LINE := gain_unread <= proc_finished | (gain_unread \& ~gain_read);
ECO3_LOST_LINE := lost <= (proc_finished \& gain_unread \& ~gain_read) | (lost \& ~(write_status \& captured_wdata\[24\]));
ECO3_CLEAR_WINS := lost <= ((proc_finished \& gain_unread \& ~gain_read) | lost) \& ~(write_status \& captured_wdata[24]);
ECO3_BOOKED_UNREAD := gain_unread <= (proc_finished | gain_unread) \& ~gain_read;
ECO3_BOOKED_LOST := lost <= (proc_finished \& gain_unread) | (lost \& ~(write_status \& captured_wdata[24]));

# Error lines that the run with the lost checks must print for each mutant
ECO3_CLEAR_WINS_ERROR := ERROR LOST cleared at offset -[0-9]*, in the ready cycle: STATUS.LOST 0, expected 1
ECO3_BOOKED_NEW_ERROR := ERROR GAIN read at offset -[0-9]*: STATUS.LOST 1, expected 0

.PHONY: eco3-lost-bad

# A clear must not win over a set, and a read in the ready cycle must not count for the new slot
eco3-lost-bad: $(ECO3_SRC)/.complete
	rm -rf $(ECO3_LOST_BAD_DIR)
	mkdir -p $(ECO3_LOST_BAD_DIR)

	@echo "eco3-lost-bad: clear wins over a set"
	cp -r $(ECO3_SRC)/rtl $(ECO3_LOST_BAD_DIR)/clear_wins
	sed -i 's/$(ECO3_LOST_LINE)/$(ECO3_CLEAR_WINS)/' $(ECO3_LOST_BAD_DIR)/clear_wins/jtp_regs.v
	! cmp -s $(ECO3_SRC)/rtl/jtp_regs.v $(ECO3_LOST_BAD_DIR)/clear_wins/jtp_regs.v
	@$(call sim_reject,$(ECO3_LOST_BAD_DIR)/clear_wins.log,$(ECO3_CLEAR_WINS_ERROR),$(SIM_RUN) --top jtp_tb $(ECO3_SRC)/tb/jtp_tb.sv $(ECO3_LOST_BAD_DIR)/clear_wins/*.v $(SIM_MODELS) +test=gain_sweep)

	@echo "eco3-lost-bad: read in the ready cycle booked to the new slot"
	cp -r $(ECO3_SRC)/rtl $(ECO3_LOST_BAD_DIR)/booked_new
	sed -i -e 's/$(ECO3_UNREAD_LINE)/$(ECO3_BOOKED_UNREAD)/' -e 's/$(ECO3_LOST_LINE)/$(ECO3_BOOKED_LOST)/' \
		$(ECO3_LOST_BAD_DIR)/booked_new/jtp_regs.v
	test "$$(diff $(ECO3_SRC)/rtl/jtp_regs.v $(ECO3_LOST_BAD_DIR)/booked_new/jtp_regs.v | grep -c '^>')" = 2
	@$(call sim_reject,$(ECO3_LOST_BAD_DIR)/booked_new.log,$(ECO3_BOOKED_NEW_ERROR),$(SIM_RUN) --top jtp_tb $(ECO3_SRC)/tb/jtp_tb.sv $(ECO3_LOST_BAD_DIR)/booked_new/*.v $(SIM_MODELS) +test=gain_sweep)
	@echo "eco3-lost-bad: both mutants rejected"
