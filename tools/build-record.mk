# Build record: the machine, each tool's version and a digest of every stage's main output

BUILD_RECORD := build/signoff/build-record.txt
BUILD_RECORD_THREADS = tools $(TOOL_THREADS), slice $(SLICE_THREADS), extraction $(EXTRACT_THREADS), scan $(SCAN_THREADS)

# Stages left out of a build on purpose, as STAGE=REASON separated by semicolons, are written as absent
# and do not fail the step.
BUILD_RECORD_ABSENT ?=

.PHONY: build-record build-record-compare
build-record:
	python3 tools/build_record.py write --build build --out $(BUILD_RECORD) --threads "$(BUILD_RECORD_THREADS)" \
	  --kit $(FLOW_HOME)/platforms/asap7 $(if $(BUILD_RECORD_ABSENT),--absent "$(BUILD_RECORD_ABSENT)")

# make build-record-compare BUILD_RECORD_A=RECORD_OR_FOLDER BUILD_RECORD_B=RECORD_OR_FOLDER [BUILD_RECORD_ONLY=lane,slice.final]
build-record-compare:
	@test -n "$(BUILD_RECORD_A)" -a -n "$(BUILD_RECORD_B)" || { echo "build-record-compare: set BUILD_RECORD_A and BUILD_RECORD_B"; exit 2; }
	python3 tools/build_record.py compare $(BUILD_RECORD_A) $(BUILD_RECORD_B) $(if $(BUILD_RECORD_ONLY),--only $(BUILD_RECORD_ONLY))
