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
	$(CONTENT_DIR)/$(patsubst $(ROOT)/%,%,$(abspath $(file))).md5,$(file))) $(call content_lists_of,$(1))

# Lists that a wildcard gives. $(call content_list,VAR) registers the variable
# VAR and writes its stamp, which holds the sorted names of its files and is
# rewritten only when a file joins or leaves the list. A stage whose inputs
# hold any file of a registered list then depends on that list's stamp too,
# so that a file deleted from the list redoes the stage. (A list whose files
# are all deleted is no longer seen in the stage's inputs.) The stamp is
# replaced by a rename, so that makes that run side by side never read half of it.
CONTENT_LISTS :=
content_list = $(eval CONTENT_LISTS += $(1))$(shell mkdir -p $(CONTENT_DIR)/lists; \
	stamp=$(CONTENT_DIR)/lists/$(1); names='$(sort $(patsubst $(ROOT)/%,%,$(abspath $($(1)))))'; \
	if [ ! -e $$stamp ] || [ "$$(cat $$stamp)" != "$$names" ]; then echo "$$names" > $$stamp.$$$$; mv $$stamp.$$$$ $$stamp; fi)
content_lists_of = $(foreach list,$(CONTENT_LISTS),$(if $(filter $(abspath $($(list))),$(abspath $(1))),$(CONTENT_DIR)/lists/$(list)))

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
	$(if $(CONTENT_LISTS),touch -d @0 $(addprefix $(CONTENT_DIR)/lists/,$(CONTENT_LISTS)))

# The Makefile's own first target stays the default goal
ifeq ($(.DEFAULT_GOAL),content-adopt)
.DEFAULT_GOAL :=
endif
