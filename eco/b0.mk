# ----------------------------------------------------------------------------
# b0.mk  B0 sources from A0 copies and the ECO patches
# ----------------------------------------------------------------------------

B0_COPY := build/b0

.PHONY: b0-rtl

# Each folder with a patch in eco/ is copied afresh and patched. A hunk whose
# context has changed in A0 is a reject and stops the target, because fuzz
# is never allowed.
b0-rtl:
	@mkdir -p $(B0_COPY)
	@for folder in rtl tb model; do \
	  rm -rf $(B0_COPY)/$$folder; \
	  [ -f eco/b0_$$folder.patch ] || continue; \
	  cp -r $$folder $(B0_COPY)/$$folder || exit 1; \
	  patch -d $(B0_COPY) -p1 --batch --fuzz=0 --dry-run < eco/b0_$$folder.patch || \
	    { rm -rf $(B0_COPY)/$$folder; echo "b0-rtl: eco/b0_$$folder.patch does not apply to $$folder/"; exit 1; }; \
	  patch -d $(B0_COPY) -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/b0_$$folder.patch || exit 1; \
	done

