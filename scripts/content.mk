# Content stamps for the flow's inputs
#
# $(call content,FILES) names a stamp for each repository file, which holds the
# file's MD5 and is rewritten only when that sum changes. A stage that lists the
# stamps in place of its inputs then runs again when their content changes, and
# not when a checkout gives them new dates. Build products and files outside the
# repository are passed through and keep to their dates.
#
# A new stamp takes its file's date, so that a file new to a wildcard list (a
# patch, say) still rebuilds its stage. The recipe runs under make -n as well,
# so that a dry run lists only the stages that would really run.

CONTENT_DIR ?= $(BUILD)/content

content = $(foreach file,$(1),$(if $(filter $(ROOT)/%,$(filter-out $(abspath $(BUILD))/%,$(abspath $(file)))), \
	$(CONTENT_DIR)/$(patsubst $(ROOT)/%,%,$(abspath $(file))).md5,$(file)))

$(CONTENT_DIR)/%.md5: %
	+@mkdir -p $(@D); sum=$$(md5sum < $<); sum=$${sum%% *}; part=$@.$$$$; \
	if [ ! -e $@ ]; then echo $$sum > $$part; touch -r $< $$part; mv $$part $@; \
	elif [ "$$(cat $@)" != $$sum ]; then echo "content changed: $<"; echo $$sum > $$part; mv $$part $@; fi

# Stamps dated 1970 with the present MD5 of every repository file. This is run
# once over a build folder that is known to be current with the sources (a
# restored folder after a fresh checkout, say), so that no stage is rebuilt for
# the files' new dates. A source changed since that build is then missed, and
# its stages must be removed by hand.
.PHONY: content-adopt
content-adopt:
	find . \( -path ./$(BUILD) -o -path ./.git \) -prune -o -type f -printf '%P\n' | while read -r file; do \
		stamp=$(CONTENT_DIR)/$$file.md5; mkdir -p $$(dirname $$stamp); \
		sum=$$(md5sum < $$file); echo $${sum%% *} > $$stamp; touch -d @0 $$stamp; \
	done

# The Makefile's own first target stays the default goal
ifeq ($(.DEFAULT_GOAL),content-adopt)
.DEFAULT_GOAL :=
endif
