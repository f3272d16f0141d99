STREAM_HASH_WORK = build/stream_hash
STREAM_HASH_INGRESS = rtl/top/pfp_ingress.sv

.PHONY: stream-hash stream-hash-selftest

# the four properties of release 1.2's hash over every requester ID, read from the ingress
stream-hash:
	@mkdir -p $(STREAM_HASH_WORK)
	@python3 checks/stream_hash/check.py --ingress $(STREAM_HASH_INGRESS) --name "stream_hash release 1.2" \
	  > $(STREAM_HASH_WORK)/result.txt; status=$$?; cat $(STREAM_HASH_WORK)/result.txt; exit $$status

# release 1.1's hash, put back into a copy of the ingress, must break properties 2 and 3 and keep 1 and 4. Release
# 1.2's hash with bus bit 3 added to slice bit 2 must break property 2 alone.
stream-hash-selftest:
	@mkdir -p $(STREAM_HASH_WORK)
	@sed -E -e 's/^( *)assign stream\[11:9\] = .*;/\1assign stream[11:8] = requester[15:12] ^ requester[3:0];/' \
	  -e '/^ *assign stream\[8\] = /d' $(STREAM_HASH_INGRESS) > $(STREAM_HASH_WORK)/release_1_1.sv
	@grep -q 'assign stream\[11:8\] = requester\[15:12\] ^ requester\[3:0\];' $(STREAM_HASH_WORK)/release_1_1.sv
	@! grep -q 'assign stream\[8\] = ' $(STREAM_HASH_WORK)/release_1_1.sv
	@if python3 checks/stream_hash/check.py --ingress $(STREAM_HASH_WORK)/release_1_1.sv --name "stream_hash release 1.1" \
	  > $(STREAM_HASH_WORK)/selftest_base.txt; then \
	  cat $(STREAM_HASH_WORK)/selftest_base.txt; echo "the hash check passed release 1.1's hash"; exit 1; fi
	@grep -E '^(property|stream_hash)' $(STREAM_HASH_WORK)/selftest_base.txt
	@grep -q '^stream_hash release 1.1: FAIL, properties 2, 3 broken$$' $(STREAM_HASH_WORK)/selftest_base.txt
	@echo "the hash check failed release 1.1's hash on properties 2 and 3, as it should"
	@sed -E 's/^( *assign stream\[11:9\] = .*requester\[2:0\]);/\1 ^ {requester[11], 2'"'"'b00};/' $(STREAM_HASH_INGRESS) \
	  > $(STREAM_HASH_WORK)/bus_bit_3.sv
	@! cmp -s $(STREAM_HASH_INGRESS) $(STREAM_HASH_WORK)/bus_bit_3.sv
	@if python3 checks/stream_hash/check.py --ingress $(STREAM_HASH_WORK)/bus_bit_3.sv --name "stream_hash bus bit 3" \
	  > $(STREAM_HASH_WORK)/selftest_bus_bit_3.txt; then \
	  cat $(STREAM_HASH_WORK)/selftest_bus_bit_3.txt; echo "the hash check passed a hash with bus bit 3"; exit 1; fi
	@grep -E '^(property|stream_hash)' $(STREAM_HASH_WORK)/selftest_bus_bit_3.txt
	@grep -q '^stream_hash bus bit 3: FAIL, property 2 broken$$' $(STREAM_HASH_WORK)/selftest_bus_bit_3.txt
	@echo "the hash check failed the hash with bus bit 3 on property 2, as it should"
