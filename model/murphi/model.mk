model:
	model/murphi/run.sh

.PHONY: model
