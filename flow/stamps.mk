FLOW_DIR ?= build/tde
STAMP_DIR = $(FLOW_DIR)/stamps

# stamps of input files and of variable values
# The recipes carry + so that make -n runs them too and sees which stamps really move.
stamps = $(addprefix $(STAMP_DIR)/file/,$(1))
value_stamps = $(addprefix $(STAMP_DIR)/value/,$(1))

$(STAMP_DIR)/file/%: %
	+@sh flow/stamp.sh $@ file $<

# Without this rule an existing stamp whose input is gone would pass as up to date.
$(STAMP_DIR)/file/%: FORCE
	+@echo "missing input: $*" >&2; exit 1

$(STAMP_DIR)/value/%: FORCE
	+@sh flow/stamp.sh $@ value '$($*)'

FORCE:

# a script with those that it sources from its own folder, at any depth
sourced = $(1) $(foreach script,$(addprefix $(dir $(1)),$(shell sed -n \
  's/.*\[info script\]\] \([A-Za-z0-9_]*\.[a-z]*\)\].*/\1/p' $(1) 2>/dev/null)),$(call sourced,$(script)))
