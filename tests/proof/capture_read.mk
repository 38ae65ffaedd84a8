# two-cycle read of the capture banks, proved and run with a slow macro read port
CAPTURE_READ_DIR ?= build/capture_read

check-capture-read:
	@mkdir -p $(CAPTURE_READ_DIR)
	set -o pipefail; PDK_ROOT=$(PDK_ROOT) bash scripts/capture_read_proof.sh $(CAPTURE_READ_DIR) | tee $(CAPTURE_READ_DIR)/summary.txt
	@grep -qx 'capture read: 0 failed' $(CAPTURE_READ_DIR)/summary.txt || \
	  { echo "capture read: the two-cycle bank read is not shown safe"; exit 1; }

.PHONY: check-capture-read
