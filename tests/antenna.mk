# Antenna ratios of a layout against a margin below the kit's limits
# (make -f tests/antenna.mk antenna-strict GDS=... TOPCELL=... OUT=...)

ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

GDS     ?= $(ANTENNA_ROOT)/build/tcf_top/final/tcf_top.gds
TOPCELL ?= tcf_top
OUT     ?= $(ANTENNA_ROOT)/build/checks/antenna/$(TOPCELL)

# Worst ratio allowed, in percent of the kit's limit
ANTENNA_MAX_SHARE ?= 90

# Every gate group at or above a floor is listed with its ratios
ANTENNA_METAL_FLOOR ?= 50
ANTENNA_VIA_FLOOR   ?= 10
ANTENNA_HIGH        ?= 150

ANTENNA_THREADS ?= 3
ANTENNA_TIMEOUT ?= 10800
ANTENNA_KLAYOUT ?= klayout
PDK_ROOT ?= /opt/pdk
ANTENNA_DECKS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_SCRIPT  := $(ANTENNA_ROOT)/scripts/antenna_ratios.py
# The deck opens its report beside the GDS unless the path is absolute
ANTENNA_OUT     := $(abspath $(OUT))
ANTENNA_GDS     := $(abspath $(GDS))
ANTENNA_DECK    := $(ANTENNA_OUT)/antenna_strict.drc
ANTENNA_REPORT  := $(ANTENNA_OUT)/antenna.lyrdb

.PHONY: antenna-strict antenna-deck FORCE

antenna-strict: $(ANTENNA_REPORT)
	@timeout 600 python3 $(ANTENNA_SCRIPT) --report $< --metal-floor $(ANTENNA_METAL_FLOOR) \
	  --via-floor $(ANTENNA_VIA_FLOOR) --high $(ANTENNA_HIGH) --max-share $(ANTENNA_MAX_SHARE) \
	  > $(ANTENNA_OUT)/ratios.log 2>&1; status=$$?; cat $(ANTENNA_OUT)/ratios.log; exit $$status

# Strict copy of the kit's deck. A diode counts only from the layer that joins
# it, so the per-layer ratios are zeroed from there on and the diode flag is
# dropped. The selections take the floors in place of the limits, while the
# category descriptions keep the limits for the report. Exactly six lines must
# change, so a new version of the deck fails here.
antenna-deck: $(ANTENNA_DECK)

$(ANTENNA_DECK): FORCE
	@test -f $(ANTENNA_DECKS)/antenna.drc || { echo "FAIL antenna-strict: no deck $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" \
	  -e "s/value('#{ratio}') >= #{ant_b_ratio}/value('#{ratio}') >= $(ANTENNA_METAL_FLOOR)/" \
	  -e "s/value('#{ratio}') >= #{ant_d_ratio}/value('#{ratio}') >= $(ANTENNA_VIA_FLOOR)/" \
	  $(ANTENNA_DECKS)/antenna.drc > $@.new
	@changed=$$(diff $(ANTENNA_DECKS)/antenna.drc $@.new | grep -c '^>'); \
	  test "$$changed" = 6 || { rm -f $@.new; echo "FAIL antenna-strict: the deck copy changed $$changed lines, not 6"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The report is written under another name and moved only when the run ends well
$(ANTENNA_REPORT): $(ANTENNA_GDS) $(ANTENNA_DECK)
	@test -s $(ANTENNA_GDS) || { echo "FAIL antenna-strict: no layout $(ANTENNA_GDS)"; exit 1; }
	@rm -f $@ $@.tmp
	@echo "antenna-strict: $(TOPCELL) of $(ANTENNA_GDS), $(ANTENNA_THREADS) threads, log $(ANTENNA_OUT)/antenna.log"
	@start=$$(date +%s); \
	  timeout $(ANTENNA_TIMEOUT) $(ANTENNA_KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS) -rd topcell=$(TOPCELL) \
	    -rd report=$@.tmp -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/antenna.log 2>&1; \
	  status=$$?; \
	  echo "antenna-strict: deck ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "Executing rule Ant.i" $(ANTENNA_OUT)/antenna.log || [ ! -s $@.tmp ]; then \
	    tail -5 $(ANTENNA_OUT)/antenna.log; echo "FAIL antenna-strict: the deck did not run to its end"; exit 1; fi
	@mv $@.tmp $@

FORCE:
