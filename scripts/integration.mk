# Pin table of the routed top for the integration notes

PIN_TABLE_DEF ?= build/paola_lwr/final/paola_lwr.def
PIN_TABLE_OUT ?= doc/paola_lwr_pins.rst
PIN_TABLE_PYTHON ?= python3
PIN_TABLE_SELFTEST ?= build/pin_table/selftest
PIN_TABLE = $(PIN_TABLE_PYTHON) scripts/pin_table.py

.PHONY: pin-table pin-table-selftest

pin-table: $(PIN_TABLE_DEF) scripts/pin_table.py
	$(PIN_TABLE) $(PIN_TABLE_DEF) --output $(PIN_TABLE_OUT) --target $@
	@cat $(PIN_TABLE_OUT)

# $(1) expected status, $(2) DEF, $(3) name of the case, $(4) text the log must hold
# A failing case must leave no table behind.
define pin_table_expect
	@rm -f $(PIN_TABLE_SELFTEST)/$(3).rst
	@$(PIN_TABLE) $(2) --output $(PIN_TABLE_SELFTEST)/$(3).rst > $(PIN_TABLE_SELFTEST)/$(3).log 2>&1; status=$$?; \
	  tail -1 $(PIN_TABLE_SELFTEST)/$(3).log; \
	  test $$status -eq $(1) || { echo "pin-table self-test: $(3) ended with $$status, expected $(1)"; exit 1; }
	@grep -q '$(4)' $(PIN_TABLE_SELFTEST)/$(3).log || { echo "pin-table self-test: '$(4)' missing from $(3).log"; exit 1; }
	@test $(1) -eq 0 || test ! -e $(PIN_TABLE_SELFTEST)/$(3).rst || { echo "pin-table self-test: $(3) left a table"; exit 1; }
endef

# Bad copies of the DEF
pin_table_in_pins = /^PINS /{inside = 1} /^END PINS/{inside = 0}

pin-table-selftest: $(PIN_TABLE_DEF) scripts/pin_table.py
	@mkdir -p $(PIN_TABLE_SELFTEST)
	@awk '/^PINS /{skip = 1} !skip; /^END PINS/{skip = 0}' $(PIN_TABLE_DEF) > $(PIN_TABLE_SELFTEST)/no_pins.def
	@awk '$(pin_table_in_pins) inside && !done && /\+ PLACED /{done = 1; next} 1' $(PIN_TABLE_DEF) \
	  > $(PIN_TABLE_SELFTEST)/unplaced.def
	@awk '$(pin_table_in_pins) inside && !done && /\+ PLACED /{sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 1000000 1000000 )"); done = 1} 1' \
	  $(PIN_TABLE_DEF) > $(PIN_TABLE_SELFTEST)/off_edge.def
	@echo "pin table of the routed DEF, which must pass"
	$(call pin_table_expect,0,$(PIN_TABLE_DEF),good,signal pins)
	@echo "pin table of a DEF without its PINS section, which must fail"
	$(call pin_table_expect,1,$(PIN_TABLE_SELFTEST)/no_pins.def,no_pins,no PINS section)
	@echo "pin table of a DEF with one pin's PLACED line removed, which must fail"
	$(call pin_table_expect,1,$(PIN_TABLE_SELFTEST)/unplaced.def,unplaced,has no placed shape)
	@echo "pin table of a DEF with one pin moved inside the die, which must fail"
	$(call pin_table_expect,1,$(PIN_TABLE_SELFTEST)/off_edge.def,off_edge,is on no edge of the die)
	@echo "pin-table self-test: every bad input failed"
