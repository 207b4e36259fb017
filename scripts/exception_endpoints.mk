# ENDPOINTS UNDER PATH EXCEPTIONS
# For each exception of the top's two modes, the endpoints that it covers, as
# build/checks/exception_endpoints_MODE.txt: from the final database by default, or from a netlist
# (EXCEPTIONS_NETLIST=build/sched_top/1_synth.v). It judges nothing; two lists show which endpoints
# left or joined the exceptions after an RTL change (runs/top_route.rst, run 13).
EXCEPTIONS_SOURCE = $(if $(EXCEPTIONS_NETLIST),EXCEPTIONS_NETLIST=$(EXCEPTIONS_NETLIST),EXCEPTIONS_DB=$(CHECK_TOP_DIR)/final.odb)

.PHONY: exception-endpoints
exception-endpoints:
	@mkdir -p $(CHECKS_DIR)
	for mode in func shift; do \
	    LEVEL=sched_top BUILD_DIR=$(CHECKS_DIR) EXCEPTIONS_MODE=$$mode $(EXCEPTIONS_SOURCE) \
	        EXCEPTIONS_OUT=$(CHECKS_DIR)/exception_endpoints_$$mode.txt \
	        $(OPENROAD) -log $(CHECKS_DIR)/exception_endpoints_$$mode.log scripts/exception_endpoints.tcl \
	        || exit 1; \
	done
	@grep -h '^total' $(CHECKS_DIR)/exception_endpoints_func.txt $(CHECKS_DIR)/exception_endpoints_shift.txt
