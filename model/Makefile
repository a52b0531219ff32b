OUT   ?= $(CURDIR)/../build/docs/model
LIMIT ?= 300
export OUT LIMIT

all:
	./run.sh models

faults:
	./run.sh faults

clean:
	rm -rf $(OUT)

.PHONY: all faults clean
