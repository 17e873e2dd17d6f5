# The four tools that the make includes call
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
