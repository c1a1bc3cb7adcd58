# Content stamps

# A stage that depends on $(call stamp,NAME) reruns when the content of the
# files in NAME_INPUTS changes, or the value of a setting that it reads, not
# when dates change. A fresh checkout gives every source a new date, and a
# kept build folder should then rerun nothing. The settings are the
# variables in NAME_SETTINGS and every ::env(VAR) that the Tcl and SDC
# inputs read. The stamp file is rewritten only when a line differs.
STAMP_DIR ?= build/stamps

stamp = $(STAMP_DIR)/$(1).sha256

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $($*_INPUTS)) > $@.raw
	@sed 's|  .*/|  |' $@.raw > $@.new && rm $@.raw
	@$(foreach name,$($*_SETTINGS),echo '$(name)=$($(name))' >> $@.new;)
	@for name in $$(cat /dev/null $(filter %.tcl %.sdc,$($*_INPUTS)) | grep -o 'env([A-Za-z_0-9]*)' | sed 's/env(\(.*\))/\1/' | sort -u); do \
	  echo "$$name=$$(printenv $$name)"; \
	done >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs of $* changed"; fi

.PHONY: FORCE
FORCE:
