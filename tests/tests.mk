# Landing checks, run by CI from a clean checkout

SIGNOFF_FUNCTION ?= lock,design,bench
export SIGNOFF_FUNCTION

.PHONY: ci
ci:
	scripts/ci_steps.sh

# The floorplan check on the slice as CI places it, and once on a copy with
# one SRAM turned the wrong way, where it must fail with status 1
.PHONY: slice-check-floorplan slice-check-floorplan-rejects
slice-check-floorplan: slice-gpl
	python3 scripts/check_floorplan.py build/lamar_sf_slice/5_gpl.odb

slice-check-floorplan-rejects: slice-gpl
	@mkdir -p build/ci
	BAD_SOURCE=build/lamar_sf_slice/5_gpl.odb BAD_TARGET=build/ci/flipped_sram.def \
		openroad -no_init -no_splash -exit scripts/make_bad_floorplan.tcl
	@status=0; python3 scripts/check_floorplan.py build/ci/flipped_sram.def || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_floorplan rejected the flipped SRAM"; \
	else echo "check_floorplan returned $$status on the flipped SRAM, expected 1"; exit 1; fi
