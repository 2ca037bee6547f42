# Protocol models

THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../build/proto
export THREADS TIME_LIMIT BUILD

CHECK := ./check_model.sh

# Two lines in one set of two ways, one write source at a time
SET_CONFIG := 's/LineCount: 1;/LineCount: 2;/' 's/WayCount: 1;/WayCount: 2;/' \
  's/ResetLimit: 1;/ResetLimit: 0;/' 's/ProbeLimit: 2;/ProbeLimit: 1;/'
SET_STORE := 's/StoreLimit: 2;/StoreLimit: 1;/' 's/RemoteWriteLimit: 1;/RemoteWriteLimit: 0;/' \
  's/VersionMax: 3;/VersionMax: 1;/'
SET_PROBE := 's/StoreLimit: 2;/StoreLimit: 0;/' 's/VersionMax: 3;/VersionMax: 1;/'

.PHONY: all messages pipeline-line pipeline-set-store pipeline-set-probe mutants clean

all: messages pipeline-line pipeline-set-store pipeline-set-probe

messages:
	$(CHECK) messages l1d_messages.m pass

pipeline-line:
	$(CHECK) pipeline_line l1d_pipeline.m pass

pipeline-set-store:
	$(CHECK) pipeline_set_store l1d_pipeline.m pass $(SET_CONFIG) $(SET_STORE)

pipeline-set-probe:
	$(CHECK) pipeline_set_probe l1d_pipeline.m pass $(SET_CONFIG) $(SET_PROBE)

# Each mutant removes one rule and must be caught
mutants:
	$(CHECK) mutant_store_no_mark l1d_messages.m fail \
	  '/store: write through/,/PushL2/ s/pmt\[e\].state := NoInstall;/pmt[e].state := pmt[e].state;/'
	$(CHECK) mutant_store_hit_kept l1d_messages.m fail \
	  '/store: write through/,/PushL2/ s/lineValid := false;/lineValid := lineValid;/' \
	  '/store: write through/,/PushL2/ s/undefine lineData;//'
	$(CHECK) mutant_probe_no_mark l1d_messages.m fail \
	  '/rule "probe"/,/endrule/ s/pmt\[e\].state := NoInstall;/pmt[e].state := pmt[e].state;/'
	$(CHECK) mutant_merge_no_install l1d_messages.m fail \
	  's/return pmt\[e\].state = Open & FreeRow(e);/return pmt[e].state != Closed \& FreeRow(e);/' \
	  's/assert pmt\[e\].state = Open "merge onto a closed entry";/assert pmt[e].state != Closed "merge onto a closed entry";/'
	$(CHECK) mutant_owed_flags_ignored l1d_messages.m fail \
	  's/if !Live(e) & isundefined(fillOwed\[e\]\[0\]) & isundefined(fillOwed\[e\]\[1\]) then/if !Live(e) then/'
	$(CHECK) mutant_l2_serves_during_write l1d_messages.m fail \
	  's/l2Count > 0 & !(l2Queue\[0\].kind = Miss & DirectoryBusy())/l2Count > 0/'
	$(CHECK) mutant_no_d_view l1d_pipeline.m fail \
	  's/^  ApplyD();$$//' \
	  's/^  Decide(next, commit, usedPointer);$$/  Decide(next, commit, usedPointer);\n  ApplyD();/'
	$(CHECK) mutant_no_d_view_set l1d_pipeline.m fail $(SET_CONFIG) $(SET_PROBE) \
	  's/^  ApplyD();$$//' \
	  's/^  Decide(next, commit, usedPointer);$$/  Decide(next, commit, usedPointer);\n  ApplyD();/'
	$(CHECK) mutant_install_not_held l1d_pipeline.m fail \
	  's/elsif !TStoreOrProbeTo(pmt\[x\].line) then/elsif true then/'
	$(CHECK) mutant_first_beat_not_held l1d_pipeline.m fail \
	  's/& !(pmt\[e\].state = Open & TLoadTo(pmt\[e\].line)) then/then/'
	$(CHECK) mutant_merge_on_no_install l1d_pipeline.m fail \
	  's/if pmt\[e\].state = Open & !pmt\[e\].noInstall & r != RowCount then/if pmt[e].state = Open \& r != RowCount then/' \
	  's/assert pmt\[e\].state = Open & !pmt\[e\].noInstall "merge/assert pmt[e].state = Open "merge/'
	$(CHECK) mutant_l2_space_loose l1d_pipeline.m fail \
	  's/^    if l2Count < L2QueueDepth then$$/    if l2Count <= L2QueueDepth then/'
	$(CHECK) mutant_replay_row_not_held l1d_pipeline.m fail \
	  's/^        & !(replayFull & replayRegister.way = pmt\[e\].way & replayRegister.half = h) then$$/        then/'
	$(CHECK) mutant_owed_flags_ignored_pipeline l1d_pipeline.m fail \
	  's/if !Live(e) & forall h: Half do isundefined(fillOwed\[e\]\[h\]) endforall then/if !Live(e) then/' \
	  's/assert !Live(e) & forall h: Half do isundefined(fillOwed\[e\]\[h\]) endforall "allocation/assert !Live(e) "allocation/'

clean:
	rm -rf $(BUILD)
