# Murphi check of the accumulate loop

MODEL_BUILD := build/model
MODEL_THREADS ?= 2

.PHONY: model

model: $(MODEL_BUILD)/accum_loop
	@echo "checking the accumulate loop with $(MODEL_THREADS) threads"
	timeout 300 $(MODEL_BUILD)/accum_loop | tee $(MODEL_BUILD)/accum_loop.log | grep -v 'states explored'
	grep -q 'No error found' $(MODEL_BUILD)/accum_loop.log

$(MODEL_BUILD)/accum_loop.c: model/accum_loop.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/accum_loop: $(MODEL_BUILD)/accum_loop.c
	cc -O2 -mcx16 -o $@ $< -lpthread
