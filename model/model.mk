# Murphi models of the protocol and of the slice pipeline, run with rumur outside CI

.PHONY: model model-broken model-tools

# Rumur comes from Debian's packages
model-tools:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

model: model-tools
	bash model/run.sh model/lamar_messages.m messages pass
	bash model/run.sh model/lamar_pipeline.m pipeline pass

model-broken: model-tools
	mkdir -p build/model/generated
	python3 model/make_broken.py build/model/generated
	diff model/lamar_pipeline_broken.m build/model/generated/lamar_pipeline_broken.m
	diff model/lamar_messages_broken.m build/model/generated/lamar_messages_broken.m
	bash model/run.sh model/lamar_pipeline_broken.m finding-1 fail FINDING_1=true
	bash model/run.sh model/lamar_pipeline_broken.m finding-2 fail FINDING_2=1
	bash model/run.sh model/lamar_pipeline_broken.m finding-2-table fail FINDING_2=2
	bash model/run.sh model/lamar_pipeline_broken.m finding-2-completion fail FINDING_2=3
	bash model/run.sh model/lamar_pipeline_broken.m finding-3 fail FINDING_3=true
	bash model/run.sh model/lamar_pipeline_broken.m finding-4 fail FINDING_4=1
	bash model/run.sh model/lamar_pipeline_broken.m finding-4-replay fail FINDING_4=2
	bash model/run.sh model/lamar_pipeline_broken.m finding-4-buffer fail FINDING_4=3
	bash model/run.sh model/lamar_pipeline_broken.m case-1 fail CASE_1=true
	bash model/run.sh model/lamar_pipeline_broken.m case-2 fail CASE_2=true
	bash model/run.sh model/lamar_pipeline_broken.m case-4 fail CASE_4=true
	bash model/run.sh model/lamar_messages_broken.m bank-order fail BANK_ORDER=true
	bash model/run.sh model/lamar_messages_broken.m case-2-messages fail CASE_2=true
