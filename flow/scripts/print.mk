# Prints a variable of the makefiles read before it: make -f FILE -f print.mk print-NAME
print-%:
	@echo $($*)
