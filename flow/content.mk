# A stage depends on a stamp of each source file, rewritten only when the file's content
# changes, so that a fresh checkout with new dates redoes nothing that the build folder holds.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
FORCE:
