# protocol models, outside CI
# Rumur writes a C checker for each model; the checker exits nonzero on any error or deadlock.
RUMUR_MODELS = messages pipeline

.PHONY: model model-python $(addprefix model-,$(RUMUR_MODELS))
model: model-python $(addprefix model-,$(RUMUR_MODELS))

model-python:
	python3 -m unittest model.test_model

$(addprefix model-,$(RUMUR_MODELS)): model-%: model/rumur/%.m
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p build/model
	rumur --threads 2 --deadlock-detection stuck --output build/model/$*.c $<
	gcc -O2 -mcx16 -o build/model/$* build/model/$*.c -lpthread
	timeout 300 build/model/$*
