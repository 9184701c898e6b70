[[coverage.exclude]]
module = "pfr_descriptor"
text = ["end else if (!stage_walker) begin"]
reason = "a failure from the walker is always staged as failed, so a walker stage never takes the pass arm"

[[coverage.exclude]]
module = "pfr_descriptor"
text = ["if (update_taken) begin"]
reason = "the release engine sends one update at a time and reaches RELEASE_SEND only after the window's compare stage has emptied, so the update is taken in the first cycle"

[[coverage.exclude]]
module = "pfr_descriptor"
text = ["default: release_state <= RELEASE_IDLE;"]
reason = "release_state is assigned only its seven named values, so the eighth encoding never occurs"

[[coverage.exclude]]
module = "pfr_retire"
text = ["default: state <= IDLE;"]
reason = "state is assigned only its eleven named values"

[[coverage.exclude]]
module = "pfr_walker"
text = ["default: state <= IDLE;"]
reason = "state is assigned only its 47 named values"
