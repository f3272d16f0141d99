STREAM_HASH_WORK = build/stream_hash
STREAM_HASH_INGRESS ?= build/eco/hash/rtl/top/pfp_ingress.sv

.PHONY: stream-hash stream-hash-selftest

# the four properties of release 1.2's hash over every requester ID, read from the patched ingress
stream-hash:
	@mkdir -p $(STREAM_HASH_WORK)
	@python3 checks/stream_hash/check.py --ingress $(STREAM_HASH_INGRESS) --name "stream_hash release 1.2" \
	  > $(STREAM_HASH_WORK)/result.txt; status=$$?; cat $(STREAM_HASH_WORK)/result.txt; exit $$status

# release 1.1's hash, read from the base RTL, must break properties 2 and 3 and keep 1 and 4
stream-hash-selftest:
	@mkdir -p $(STREAM_HASH_WORK)
	@if python3 checks/stream_hash/check.py --ingress rtl/top/pfp_ingress.sv --name "stream_hash release 1.1" \
	  > $(STREAM_HASH_WORK)/selftest_base.txt; then \
	  cat $(STREAM_HASH_WORK)/selftest_base.txt; echo "the hash check passed release 1.1's hash"; exit 1; fi
	@grep -E '^(property|stream_hash)' $(STREAM_HASH_WORK)/selftest_base.txt
	@grep -q '^stream_hash release 1.1: FAIL, properties 2, 3 broken$$' $(STREAM_HASH_WORK)/selftest_base.txt
	@echo "the hash check failed release 1.1's hash on properties 2 and 3, as it should"
