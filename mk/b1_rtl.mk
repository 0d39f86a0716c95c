# Revision B1 RTL: a copy of rtl/ with eco/b1/rtl.patch applied
# Other rules depend on $(BUILD)/b1/rtl.applied, which is written last and lists the patched files' hashes.

B1_RTL_PATCH := eco/b1/rtl.patch

.PHONY: b1-rtl

b1-rtl: $(BUILD)/b1/rtl.applied

$(BUILD)/stamps/b1_rtl.sha: $(RTL) $(B1_RTL_PATCH) FORCE
	$(stamp)

# The patch is applied to a fresh copy with no fuzz, and a hunk that does not match exactly stops make. The
# old copy goes first and the new one is moved into place only once it is whole, so that after a failed patch
# no B1 RTL is left for the bench or sign-off to read.
$(BUILD)/b1/rtl.applied: $(BUILD)/stamps/b1_rtl.sha
	@rm -rf $(BUILD)/b1/stage $(BUILD)/b1/rtl $@
	@mkdir -p $(BUILD)/b1/stage/rtl
	cp $(RTL) $(BUILD)/b1/stage/rtl/
	@patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(BUILD)/b1/stage < $(B1_RTL_PATCH) || \
	  { echo "b1-rtl: $(B1_RTL_PATCH) does not apply cleanly to rtl/"; rm -rf $(BUILD)/b1/stage; exit 1; }
	@if find $(BUILD)/b1/stage -name '*.rej' -o -name '*.orig' | grep -q .; then \
	  echo "b1-rtl: $(B1_RTL_PATCH) left rejects"; rm -rf $(BUILD)/b1/stage; exit 1; fi
	@mv $(BUILD)/b1/stage/rtl $(BUILD)/b1/rtl
	@rm -rf $(BUILD)/b1/stage
	@cd $(BUILD)/b1 && sha1sum rtl/*.v > rtl.applied
	@echo "b1-rtl: $(BUILD)/b1/rtl is rtl/ with $(B1_RTL_PATCH)"
