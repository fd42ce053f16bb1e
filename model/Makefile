.PHONY: model

model:
	python3 selftest.py
