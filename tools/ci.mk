# TOOLS
# The machine brings these tools, so CI only checks that they are there.
.PHONY: check-tools

check-tools:
	@for tool in gatesyn $(OPENROAD_EXE) eqcheck signoff; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "check-tools: $$(gatesyn --version 2>&1 | head -n 1); $$($(OPENROAD_EXE) -version 2>&1 | head -n 1);" \
	  "$$(eqcheck --version 2>&1 | head -n 1)"
