# The project's own KLayout deck, rules/topmetal2_wide.drc, which sign-off runs
# in its drc check (decks.own), seen to mark each planted case that breaks its
# rule and no other (make -f tests/drc.mk own-deck-planted)

DRC_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DRC_BUILD  := $(DRC_ROOT)/build/checks/own_deck
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_DECK   := $(DRC_ROOT)/rules/topmetal2_wide.drc
DRC_CASES  := $(DRC_ROOT)/tests/drc/planted_topmetal2.py

.PHONY: own-deck-planted

own-deck-planted:
	@rm -rf $(DRC_BUILD) && mkdir -p $(DRC_BUILD)
	@$(DRC_PYTHON) $(DRC_CASES) write --gds $(DRC_BUILD)/planted.gds
	@timeout 300 klayout -b -r $(DRC_DECK) -rd input=$(DRC_BUILD)/planted.gds -rd top_cell=planted \
	  -rd report=$(DRC_BUILD)/planted.lyrdb > $(DRC_BUILD)/deck.log 2>&1 \
	  || { tail -5 $(DRC_BUILD)/deck.log; echo "FAIL own-deck-planted: the deck did not run to its end"; exit 1; }
	@python3 $(DRC_CASES) judge --report $(DRC_BUILD)/planted.lyrdb
