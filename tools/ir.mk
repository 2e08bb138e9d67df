# Router command of the partition supply check (tests/ir.mk)

LAYPNR ?= /usr/local/bin/laypnr
IR_THREADS := 2

# Database to DEF: $(1) script, $(2) database, $(3) DEF, $(4) log
ir_def_write = IR_DB=$(2) IR_DEF=$(3) $(LAYPNR) -no_init -no_splash -threads $(IR_THREADS) -exit \
	-log $(4) $(1) > /dev/null 2>&1 || { tail -20 $(4); exit 1; }
