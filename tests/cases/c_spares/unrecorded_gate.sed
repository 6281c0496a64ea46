/ arming /d
