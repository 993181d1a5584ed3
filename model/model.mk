# PROTOCOL MODELS
.PHONY: model model-check model-faults model-tools

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v cc > /dev/null

model: model-tools
	bash model/run.sh all

model-check: model-tools
	bash model/run.sh check

model-faults: model-tools
	bash model/run.sh faults
