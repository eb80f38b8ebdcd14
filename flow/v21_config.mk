# release 2.1's settings: release 2.0's (flow/v2_config.mk), whose final routed database the ECO starts from
include flow/v2_config.mk
