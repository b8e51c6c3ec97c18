.PHONY: reset-x

reset-x:
	tests/reset_x/run.sh $(BUILD)/reset_x
