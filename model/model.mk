model:
	bash model/run.sh
