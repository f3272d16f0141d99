ECO_HASH = build/eco/hash
ECO_HASH_PATCH = eco/stream_hash.patch

.PHONY: eco-copy

# rtl/, tb/ and design.json copied to build/eco/hash with the stream hash patch applied; the copy is made again
# only when the digest of the patch and of the sources differs from the one it was made from
eco-copy:
	@digest=$$( { sha256sum $(ECO_HASH_PATCH) eco/copy_design.py design.json; \
	  find rtl tb -type f | LC_ALL=C sort | xargs sha256sum; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_HASH)/digest ] && [ "$$(cat $(ECO_HASH)/digest)" = "$$digest" ]; then \
	  echo "$(ECO_HASH) is up to date"; exit 0; fi; \
	rm -rf $(ECO_HASH); mkdir -p $(ECO_HASH); \
	cp -r rtl tb $(ECO_HASH)/; \
	if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_HASH) \
	  -i $(abspath $(ECO_HASH_PATCH)) > $(ECO_HASH).patch.log 2>&1 \
	  || grep -q -i -E 'offset|fuzz|failed|reject|reversed' $(ECO_HASH).patch.log; then \
	  cat $(ECO_HASH).patch.log; rm -rf $(ECO_HASH); echo "$(ECO_HASH_PATCH) does not apply cleanly"; exit 1; fi; \
	if ! python3 eco/copy_design.py --design design.json --copy $(ECO_HASH) > $(ECO_HASH)/design.json; then \
	  rm -rf $(ECO_HASH); exit 1; fi; \
	echo "$$digest" > $(ECO_HASH)/digest; \
	cat $(ECO_HASH).patch.log; echo "$(ECO_HASH) made from $(ECO_HASH_PATCH)"
