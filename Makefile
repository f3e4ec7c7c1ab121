# griselinia-rfe build
.PHONY: all
all: signoff

include $(sort $(wildcard mk/*.mk))
