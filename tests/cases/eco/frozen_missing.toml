# A [frozen] table whose except list lacks one swept cell of swept.txt
[frozen]
start = "build/start.def"
keep = ["placement", "clock_tree"]
reason = "self-test of scripts/eco/frozen_except.py"
# except: begin, written by scripts/eco/frozen_except.py
except = [
  "_100001_",
  "_100002_",
  "u_config.detect[0]$_DFFE_PP_",
]
# except: end
